package ifu_tb_memory_map;

  // Two 2 MB windows answer, the lowest and the highest, and so do the first
  // 4 KB of the high window with any one of address bits 21 to 31 cleared.
  // These eleven pages hold lines whose tags differ from a high window line's
  // in one upper bit. Every other address is a decode hole.
  localparam int WINDOW_WORDS = 1 << 18;
  localparam int PAGE_WORDS = 1 << 9;
  localparam int WORDS = 2 * WINDOW_WORDS + 11 * PAGE_WORDS;
  localparam int LINES = WORDS / 2;

  // image word at an address, -1 in the hole
  function automatic int word_index(logic [31:0] address);
    if (address[31:21] == 11'h000)
      return int'(address[20:3]);
    if (address[31:21] == 11'h7ff)
      return WINDOW_WORDS + int'(address[20:3]);
    if (address[20:12] == 9'h000 && $countones(address[31:21]) == 10)
      for (int bit_index = 0; bit_index < 11; bit_index++)
        if (!address[21 + bit_index])
          return 2 * WINDOW_WORDS + bit_index * PAGE_WORDS + int'(address[11:3]);
    return -1;
  endfunction

  function automatic int line_index(logic [31:0] address);
    int word;
    word = word_index(address);
    return word < 0 ? -1 : word >> 1;
  endfunction

  function automatic bit answers(logic [31:0] address);
    return word_index(address) >= 0;
  endfunction

endpackage

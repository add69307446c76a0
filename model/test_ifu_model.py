import pathlib
import subprocess
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import ifu_model as ifu  # noqa: E402
from ifu_model import CALL, CONDITIONAL, JUMP, RETURN  # noqa: E402

# PROGRAM BUILDER

PLAIN = {2: [0x0001], 4: [0x0013, 0x0000]}                  # c.nop, addi x0, x0, 0
CONTROL = {
    (CONDITIONAL, 2): [0xC001], (CONDITIONAL, 4): [0x0063, 0x0000],   # c.beqz, beq
    (JUMP, 2): [0xA001], (JUMP, 4): [0x006F, 0x0000],                 # c.j, jal x0
    (CALL, 2): [0x2001], (CALL, 4): [0x00EF, 0x0000],                 # c.jal, jal ra
    (RETURN, 2): [0x8082], (RETURN, 4): [0x8067, 0x0000],             # c.jr ra, jalr x0, 0(ra)
}


class Program:
    def __init__(self, start):
        self.start = start
        self.halfwords = {}
        self.controls = {}
        self.labels = {}
        self.address = start

    def at(self, address):
        self.address = address
        return self

    def label(self, name):
        self.labels[name] = self.address
        return self

    def _place(self, halfwords):
        for offset, value in enumerate(halfwords):
            address = self.address + 2 * offset
            assert address not in self.halfwords, f"{address:#x} placed twice"
            self.halfwords[address] = value
        self.address += 2 * len(halfwords)

    def plain(self, count=1, length=2):
        for _ in range(count):
            self._place(PLAIN[length])
        return self

    def pad_to(self, address):
        while self.address < address:
            self.plain(1, 2 if address - self.address < 4 else 4)
        assert self.address == address
        return self

    def control(self, kind, target=None, outcomes=None, length=2):
        self.controls[self.address] = (kind, length, target, outcomes)
        self._place(CONTROL[kind, length])
        return self

    def branch(self, target, outcomes, length=4):
        return self.control(CONDITIONAL, target, outcomes, length)

    def jump(self, target, length=2):
        return self.control(JUMP, target, None, length)

    def call(self, target, length=4):
        return self.control(CALL, target, None, length)

    def ret(self, length=2):
        return self.control(RETURN, None, None, length)

    def resolve(self, target):
        return self.labels[target] if isinstance(target, str) else target

    def words(self):
        words = {}
        for address, value in self.halfwords.items():
            words[address >> 3] = words.get(address >> 3, 0) | value << (16 * ((address >> 1) & 3))
        return words

    def trace(self, end, limit=200000):
        end = self.resolve(end)
        pc = self.start
        stack = []
        visits = {}
        transfers = []
        while pc != end:
            assert len(transfers) < limit
            if pc in self.controls:
                kind, length, target, outcomes = self.controls[pc]
                count = visits.get(pc, 0)
                visits[pc] = count + 1
                if kind == CONDITIONAL:
                    taken = bool(outcomes(count))
                elif kind == RETURN:
                    taken = True
                    target = stack.pop()
                else:
                    taken = True
                    if kind == CALL:
                        stack.append(pc + length)
                target = self.resolve(target) if taken else pc + length
                transfers.append(ifu.Transfer(pc, length, kind, taken, target))
                pc = target
            else:
                assert pc in self.halfwords, f"execution reached unplaced address {pc:#x}"
                pc += 4 if self.halfwords[pc] & 3 == 3 else 2
        return ifu.Trace(self.start, end, transfers)

    def write(self, path, end):
        path = pathlib.Path(path)
        lines = []
        previous = None
        for address, value in sorted(self.words().items()):
            if address != previous:
                lines.append(f"@{address:x}")
            lines.append(f"{value:016x}")
            previous = address + 1
        path.with_suffix(".mem").write_text("\n".join(lines) + "\n")
        trace = self.trace(end)
        text = [f"start {trace.start:x}"]
        text += [f"{t.pc:x} {t.length} {t.kind} {int(t.taken)} {t.target:x}" for t in trace.transfers]
        text.append(f"end {trace.end:x}")
        path.with_suffix(".trace").write_text("\n".join(text) + "\n")


def run(program, end, **options):
    memory = ifu.Memory(program.words())
    trace = program.trace(end)
    model, problems = ifu.check(memory, trace, **options)
    assert problems == []
    assert model.execute.done_cycle is not None
    return model


def loop_counter(iterations):
    return lambda count: count % iterations != iterations - 1


# PROGRAMS

def straight_line(packets=64):
    program = Program(0x400)
    program.plain(4 * packets)
    program.label("end").plain(4)
    return program


def if_else_loop(iterations=40, phase=0):
    program = Program(0x1000)
    program.label("loop").plain(28, 4)
    program.branch("else", lambda count: (count + phase) % 2)
    program.plain(5).label("if_jump").jump("join")
    program.pad_to(0x1090).label("else").plain(3).label("else_jump").jump("join")
    program.pad_to(0x10A0).label("join").plain(2)
    program.branch("loop", loop_counter(iterations))
    program.label("end").plain(8)
    return program


def two_call_sites(iterations=30):
    program = Program(0x0200)
    program.plain(2).jump(0x1240)
    program.at(0x1240).plain(6).jump("loop")
    program.at(0x0100).label("loop").plain(2).call("function").plain(1)
    program.jump(0x0240)
    program.at(0x0240).call("function").plain(3)
    program.branch("loop", loop_counter(iterations))
    program.label("end").plain(8)
    program.at(0x0800).label("function").plain(5).ret()
    return program


def simple_loop(iterations=50, body=6):
    program = Program(0x2000)
    program.label("loop").plain(body)
    program.branch("loop", loop_counter(iterations))
    program.label("end").plain(8)
    return program


def long_loop_with_call(iterations):
    program = Program(0x6000)
    program.label("loop").plain(20, 4).call("function").plain(30, 4)
    program.branch("loop", loop_counter(iterations))
    program.label("end").plain(8)
    program.at(0x6800).label("function").plain(9).ret()
    return program


def evicted_pointer():
    program = Program(0x1000)
    program.plain(8)
    program.plain(4).branch(0x2010, lambda count: count == 0)
    program.branch(0x1000, lambda count: count == 0)
    program.label("end").plain(8)
    for line in (0x2010, 0x3010, 0x4010, 0x5010):
        program.at(line).plain(2).jump(line + 0x1000 if line < 0x5010 else 0x1010)
    return program


def aliased_entry(iterations=5):
    program = Program(0x103000)
    program.plain(1).jump(0x0100)
    program.at(0x0100).plain(20, 4).jump(0x3000, length=4)
    program.at(0x3000).label("loop").plain(1, 2).plain(1, 4).plain(1, 2)
    program.plain(6, 2).branch("loop", loop_counter(iterations))
    program.label("end").plain(8)
    return program


def call_ending_its_line(iterations):
    program = Program(0x3000)
    program.label("loop").plain(6).call("function")
    program.plain(2).branch("loop", loop_counter(iterations))
    program.label("end").plain(8)
    program.at(0x3800).label("function").plain(3).ret()
    return program


def error_line():
    program = Program(0x4000)
    program.plain(16)
    program.label("end").plain(8)
    return program


# TESTS

def test_sequential_hits_and_latencies():
    program = Program(0x800)
    program.label("loop").plain(40, 4)
    program.branch("loop", loop_counter(20))
    program.label("end").plain(8)
    model = run(program, "end")
    figures = model.figures()
    assert figures["redirect_to_packet_cycles"] == 4
    assert figures["taken_hit_bubbles"] == 1
    warm = next(cycle for cycle, event, _ in model.loop.events if event == "filter")
    pairs = zip(model.transfers, model.transfers[1:])
    gaps = [after[0] - before[0] for before, after in pairs
            if before[0] > warm and before[2] and after[2] and after[1].fetch.kind == "sequential"]
    assert len(gaps) > 30 and set(gaps) == {1}


@pytest.mark.parametrize("phase", [0, 1])
def test_if_else_arms_alternate_with_filter(phase):
    program = if_else_loop(40, phase)
    model = run(program, "end")
    assert model.figures()["btt_predictions"] > 0
    assert ("filter", hex(program.labels["join"])) in [(event, what) for _, event, what in model.loop.events]
    causes = [cause for _, _, cause in model.execute.log]
    for jump in ("if_jump", "else_jump"):
        assert causes.count(f"mispredict {program.labels[jump]:#x}") <= 1
    other = run(program, "end", loop_filter=False)
    assert other.counts["redirects"] == model.counts["redirects"]


def test_alternating_call_sites_keep_their_ways():
    program = two_call_sites(30)
    model = run(program, "end")
    ways = {model.cache.way_of(0x0104), model.cache.way_of(0x0244)}
    assert len(ways) == 2 and None not in ways
    assert model.counts["stale_replays"] == 0
    returns = [packet for _, packet, true_path in model.transfers
               if true_path and packet.taken and packet.pc & ~7 == 0x0808]
    assert len(returns) >= 50


def test_stale_pointer_after_eviction():
    program = evicted_pointer()
    model = run(program, "end")
    figures = model.figures()
    assert figures["stale_replays"] >= 1
    assert figures["stale_replay_cycles"] == 2
    stale = [packet for _, packet, true_path in model.transfers if true_path and packet.fetch.kind == "stale"]
    assert stale and stale[0].pc == 0x1010


def test_aliased_entry_inside_32bit_instruction_is_cleared():
    program = aliased_entry(5)
    model = run(program, "end")
    assert model.clears == 1
    clears = [(address, cause) for _, address, cause in model.execute.log if cause.startswith("clear")]
    assert clears == [(0x3002, "clear 0x3002")]


def test_short_loop_is_predicted_from_the_write_queue():
    program = simple_loop(50, 6)
    branch = program.labels["end"] - 4
    index = ifu.btb_index(branch)
    model = run(program, "end")
    causes = [cause for _, _, cause in model.execute.log]
    assert causes[-1] == f"mispredict {branch:#x}"
    assert causes.count(f"mispredict {branch:#x}") <= 12
    assert model.counts["predicted_taken"] >= 38

    # The loop is too short to give its write a free cycle, so the branch must hit in the queue.
    unit = ifu.FetchUnit(ifu.Memory(program.words()), program.trace("end"))
    stage1, loop_end = unit._stage1, unit._loop_end
    forwarded, filtered = [], []

    def stage1_spy(cycle):
        fetch = unit.f1
        stage1(cycle)
        if fetch is not None and fetch.pc & ~7 == branch & ~7 and unit.btb[index] is None \
                and fetch.entry is not None:
            forwarded.append(cycle)

    def loop_spy(cycle):
        state = unit.loop.state
        loop_end(cycle)
        if state == unit.loop.TRAIN and unit.loop.state == unit.loop.FILTER:
            filtered.append(any(slot is not None and not slot.pointer for slot in unit.write_queue))

    unit._stage1, unit._loop_end = stage1_spy, loop_spy
    unit.run()
    assert forwarded
    assert filtered


def test_write_queue_forwarding_rules():
    address = 0x2008
    index = ifu.btb_index(address)
    older = ifu.BtbEntry(ifu.btb_tag(address), 3, JUMP, 0x3400)
    younger = ifu.BtbEntry(ifu.btb_tag(address), 1, CONDITIONAL, 0x2000)
    program = straight_line(4)
    model = ifu.FetchUnit(ifu.Memory(program.words()), program.trace("end"))

    # pointer writes are not forwarded
    model.write_queue = [ifu.QueuedWrite(index, True, way=1), None]
    assert model._forward(index) == (False, None)

    # the write entering the queue is the youngest, and takes the older one's slot
    model.write_queue = [ifu.QueuedWrite(index, False, older, age=5), None]
    model.update_write = (index, younger)
    assert model._forward(index) == (True, younger)
    model._place_writes(True, None)
    assert model.write_queue[0].entry == younger and model.write_queue[0].age == 5
    assert model.write_queue[1] is None

    # a clear is forwarded as an invalid entry
    model.update_write = (index, None)
    assert model._forward(index) == (True, None)

    # a pointer write never replaces a queued execute write
    model.update_write = None
    model.pointer_write = (index, 2)
    model._place_writes(True, None)
    assert model.write_queue[1] is None and not model.write_queue[0].pointer

    # the older slot drains first
    model.write_queue = [ifu.QueuedWrite(index, False, younger, age=1), ifu.QueuedWrite(7, True, way=3, age=4)]
    assert model._drain_slot() == 1


def test_error_beat_held_in_line_buffer():
    program = error_line()
    model = run(program, "end", errors={0x4008: 1})
    first = [(packet.pc, packet.fault) for _, packet, _ in model.transfers[:3]]
    assert first == [(0x4000, False), (0x4008, True), (0x4008, False)]
    assert model.transfers[1][0] == model.transfers[0][0] + 1
    assert [cause for _, _, cause in model.execute.log] == ["start", "fault"]
    fault_redirect = model.execute.log[1][0]
    bursts = [cycle for cycle, address in model.burst_log if address >> 4 == 0x400]
    assert len(bursts) == 2 and bursts[1] > fault_redirect


def test_error_on_both_beats():
    program = error_line()
    model = run(program, "end", errors={0x4000: 1, 0x4008: 1})
    assert [(packet.pc, packet.fault) for _, packet, _ in model.transfers[:2]] == [(0x4000, True), (0x4008, True)]
    first = [(packet.pc, packet.fault) for _, packet, true_path in model.transfers if true_path][:3]
    assert first == [(0x4000, True), (0x4000, False), (0x4008, False)]


def test_full_btt_ends_filtering():
    program = if_else_loop(40)
    small = run(program, "end", btt_depth=2)
    large = run(program, "end", btt_depth=4)
    assert "BTT full" in [what for _, event, what in small.loop.events if event == "stop"]
    assert "BTT full" not in [what for _, event, what in large.loop.events if event == "stop"]
    assert small.figures()["btt_predictions"] < large.figures()["btt_predictions"]


def test_taken_branch_out_of_body_ends_filtering():
    model = run(long_loop_with_call(20), "end")
    stops = [what for _, event, what in model.loop.events if event == "stop"]
    assert "fetch left the body" in stops
    assert model.figures()["btt_predictions"] == 0


def test_four_way_fetches_stop_after_training():
    short = run(long_loop_with_call(20), "end")
    long = run(long_loop_with_call(30), "end")
    assert long.counts["four_way_fetches"] == short.counts["four_way_fetches"]


def test_queued_write_is_forwarded_to_a_btt_fetch():
    address = 0x2008
    index = ifu.btb_index(address)
    queued = ifu.BtbEntry(ifu.btb_tag(address), 1, CONDITIONAL, 0x2000)
    program = straight_line(4)
    model = ifu.FetchUnit(ifu.Memory(program.words()), program.trace("end"))
    loop = model.loop
    loop.state, loop.start, loop.span = loop.FILTER, 0x2000, 2
    loop.trained = {(address >> 3) & 63}
    loop.table = {(address >> 3) & 63: ifu.BttEntry(3, JUMP, 0x3000, None, False)}

    def fetch_through_f1(cycle):
        fetch = ifu.Fetch(address, "sequential", btb_read=False)
        model._issue(fetch, cycle)
        model.f1 = fetch
        model._stage1(cycle + 1)
        return fetch

    fetch = fetch_through_f1(0)
    assert not fetch.btb_source and fetch.btt_entry.target == 0x3000
    assert model.counts["btt_predictions"] == 1

    model.write_queue[0] = ifu.QueuedWrite(index, False, queued)
    fetch = fetch_through_f1(2)
    assert fetch.btb_source and fetch.entry == queued
    assert model.counts["btt_predictions"] == 2 and model.counts["btb_reads"] == 0


def test_return_writes_the_call_line_pointer():
    program = call_ending_its_line(30)
    model = run(program, "end")
    way = model.cache.way_of(0x3000)
    assert model.cache.tags[ifu.set_index(0x3000)][way].next_way == model.cache.way_of(0x3010)
    short = run(call_ending_its_line(20), "end")
    assert model.counts["four_way_fetches"] == short.counts["four_way_fetches"]


def test_filter_on_and_off_give_the_same_stream():
    for program in (if_else_loop(25, 0), if_else_loop(25, 1), two_call_sites(12), simple_loop(30, 40)):
        on = ifu.simulate(ifu.Memory(program.words()), program.trace("end"))
        off = ifu.simulate(ifu.Memory(program.words()), program.trace("end"), loop_filter=False)
        assert on.true_stream() == off.true_stream()
        assert on.counts["redirects"] == off.counts["redirects"]


def test_command_line(tmp_path):
    if_else_loop(20).write(tmp_path / "case", "end")
    script = pathlib.Path(__file__).resolve().parent / "ifu_model.py"
    result = subprocess.run([sys.executable, str(script), str(tmp_path / "case"), "--btt-depth", "16"],
                            capture_output=True, text=True, timeout=60)
    lines = result.stdout.splitlines()
    names = [line.split()[1] for line in lines if line.startswith("FIGURE ")]
    assert names == ["packets", "cycles", "seq_packets_per_kcycle", "taken_hit_bubbles",
                     "redirect_to_packet_cycles", "stale_replay_cycles", "redirects", "stale_replays",
                     "four_way_fetches", "btb_reads", "btt_predictions", "predicted_taken", "misses"]
    assert lines[-1] == "MODEL PASS" and result.returncode == 0


def test_miss_timing_and_the_fetch_beside_it():
    program = straight_line(8)
    log = []
    model = ifu.FetchUnit(ifu.Memory(program.words()), program.trace("end"), miss_latency=15, log=log).run()
    first = [(cycle, event) for cycle, event in log if cycle <= 4]
    assert first == [(1, "R 00000400"), (1, "I 00000400 1111 1"), (2, "I 00000408 1111 1"),
                     (3, "M 00000400"), (3, "I 00000410 1111 1"), (4, "B 00000400")]
    replay = next(cycle for cycle, event in log if cycle > 4 and event.startswith("I "))
    assert replay == 3 + 15 - 2
    assert model.counts["four_way_fetches"] >= 3


def test_miss_during_an_open_burst_fetches_again_after_it():
    program = Program(0x1000)
    program.plain(2).jump(0x2000)
    program.at(0x2000).plain(4).label("end").plain(8)
    log = []
    model = ifu.FetchUnit(ifu.Memory(program.words()), program.trace("end"), miss_latency=15, log=log).run()
    assert [address >> 4 for _, address in model.burst_log][:3] == [0x100, 0x101, 0x200]
    assert [event for _, event in log].count("M 00002000") == 2


def test_image_map_windows_and_hole(tmp_path):
    answering = [0x0, 0x1FFFF8, 0xFFE00000, 0xFFFFFFF8, 0xFFC00400, 0x7FE00FF8]
    for address in answering:
        assert ifu.image_address(ifu.image_index(address)) == address
    for address in [0x00200000, 0x7FDFFFF8, 0xFFC01000, 0xFCE00000, 0x3FE00000]:
        assert ifu.image_index(address) is None
    indexes = [ifu.image_index(address) for address in answering]
    assert len(set(indexes)) == len(indexes) and max(indexes) < ifu.IMAGE_WORDS

    path = tmp_path / "high.mem"
    path.write_text("@%x\n0123456789abcdef\n@%x\n1\n" % (ifu.WINDOW_WORDS, ifu.IMAGE_WORDS - 1))
    memory = ifu.Memory.from_readmemh(path)
    assert memory.word(0xFFE00000) == 0x0123456789ABCDEF
    assert memory.word(0x7FE00FF8) == 1
    path.write_text("@%x\n1\n" % ifu.IMAGE_WORDS)
    with pytest.raises(ifu.ModelError):
        ifu.Memory.from_readmemh(path)

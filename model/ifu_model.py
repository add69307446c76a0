#!/usr/bin/env python3
import argparse
import itertools
import pathlib
import re
import sys
from dataclasses import dataclass, field, replace

# SIZES
SETS = 256
WAYS = 4
BTB_ENTRIES = 256
GSHARE_ENTRIES = 512
HISTORY_MASK = 0x1FF
RAS_ENTRIES = 8
LOOP_PACKETS = 64
WRITE_WAIT_LIMIT = 16

CONDITIONAL, JUMP, CALL, RETURN = range(4)

REDIRECT_TO_F0 = 1      # execute inputs are registered at the port


class ModelError(Exception):
    pass


# PROGRAM IMAGES
# The bench's memory answers in the lowest and the highest 2 MB, and in the
# first 4 KB of the high window with any one of address bits 21 to 31 cleared.
# Image files index its words in that order.
WINDOW_WORDS = 1 << 18
PAGE_WORDS = 1 << 9
IMAGE_WORDS = 2 * WINDOW_WORDS + 11 * PAGE_WORDS


def image_index(address):
    """The image word that holds a byte address, None in the decode hole."""
    upper = address >> 21
    if upper == 0:
        return (address >> 3) % WINDOW_WORDS
    if upper == 0x7FF:
        return WINDOW_WORDS + (address >> 3) % WINDOW_WORDS
    cleared = ~upper & 0x7FF
    if (address >> 12) & 0x1FF == 0 and upper >> 11 == 0 and cleared & (cleared - 1) == 0:
        return 2 * WINDOW_WORDS + (cleared.bit_length() - 1) * PAGE_WORDS + (address >> 3) % PAGE_WORDS
    return None


def image_address(index):
    """The byte address of an image word."""
    if not 0 <= index < IMAGE_WORDS:
        return None
    if index < WINDOW_WORDS:
        return index << 3
    if index < 2 * WINDOW_WORDS:
        return 0xFFE00000 | (index - WINDOW_WORDS) << 3
    page, word = divmod(index - 2 * WINDOW_WORDS, PAGE_WORDS)
    return (0xFFE00000 ^ 1 << (21 + page)) | word << 3


class Memory:
    def __init__(self, words=None):
        self.words = dict(words or {})

    @classmethod
    def from_readmemh(cls, path):
        text = pathlib.Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group().count("\n"), text, flags=re.S)
        words = {}
        address = 0
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("//")[0]
            for token in line.split():
                try:
                    if token.startswith("@"):
                        address = int(token[1:], 16)
                        continue
                    value = int(token.replace("_", ""), 16)
                except ValueError:
                    raise ModelError(f"{path}:{number}: cannot read '{token}'") from None
                if image_address(address) is None or value >> 64:
                    raise ModelError(f"{path}:{number}: word {address:#x} = {token} is out of range")
                words[image_address(address) >> 3] = value
                address += 1
        return cls(words)

    def word(self, address):
        if not 0 <= address < 1 << 32 or image_index(address) is None:
            return 0
        return self.words.get(address >> 3, 0)

    def halfword(self, address):
        return (self.word(address) >> (16 * ((address >> 1) & 3))) & 0xFFFF


@dataclass(frozen=True)
class Transfer:
    pc: int
    length: int
    kind: int
    taken: bool
    target: int


@dataclass
class Trace:
    start: int
    end: int
    transfers: list

    @classmethod
    def from_file(cls, path):
        start = end = None
        transfers = []
        for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            try:
                if fields[0] == "start" and len(fields) == 2 and start is None and not transfers:
                    start = int(fields[1], 16)
                elif fields[0] == "end" and len(fields) == 2 and start is not None and end is None:
                    end = int(fields[1], 16)
                elif len(fields) == 5 and start is not None and end is None:
                    pc, length, kind, taken, target = fields
                    transfer = Transfer(int(pc, 16), int(length), int(kind), taken == "1", int(target, 16))
                    if transfer.length not in (2, 4) or transfer.kind not in range(4) or taken not in "01":
                        raise ValueError
                    if transfer.pc & 1 or transfer.target & 1:
                        raise ValueError
                    transfers.append(transfer)
                else:
                    raise ValueError
            except ValueError:
                raise ModelError(f"{path}:{number}: cannot read '{line.strip()}'") from None
        if start is None or end is None:
            raise ModelError(f"{path}: no start or end line")
        return cls(start, end, transfers)


# ARRAYS AND PREDICTOR STATE

@dataclass(frozen=True)
class BtbEntry:
    tag: int            # PC[19:11]
    slot: int
    kind: int
    target: int
    way: int | None = None


@dataclass
class TagEntry:
    tag: int | None = None          # PC[31:12], None when invalid
    next_way: int | None = None     # sequential-line pointer


class Cache:
    def __init__(self):
        self.tags = [[TagEntry() for _ in range(WAYS)] for _ in range(SETS)]
        self.data = [[(0, 0) for _ in range(WAYS)] for _ in range(SETS)]
        self.lru = [0] * SETS

    # Bit 0 picks the pair, bit 1 the way in pair 0-1, bit 2 the way in pair 2-3.
    def touch(self, index, way):
        bits = self.lru[index]
        if way < 2:
            bits = bits & ~2 | 1 | (2 if way == 0 else 0)
        else:
            bits = bits & ~5 | (4 if way == 2 else 0)
        self.lru[index] = bits

    def victim(self, index):
        bits = self.lru[index]
        if bits & 1 == 0:
            return 1 if bits & 2 else 0
        return 3 if bits & 4 else 2

    def way_of(self, address):
        index = set_index(address)
        for way in range(WAYS):
            if self.tags[index][way].tag == line_tag(address):
                return way
        return None


def set_index(address):
    return (address >> 4) & 0xFF


def line_tag(address):
    return (address >> 12) & 0xFFFFF


def btb_index(address):
    return (address >> 3) & 0xFF


def btb_tag(address):
    return (address >> 11) & 0x1FF


PACKET_MASK = (1 << 29) - 1


def packet_distance(packet, base):
    return (packet - base) & PACKET_MASK


@dataclass(frozen=True)
class BttEntry:
    slot: int
    kind: int
    target: int
    way: int | None
    target_inside: bool


class LoopFilter:
    """Loop bounds, trained bits and branch trace table, kept by packet address bits 8:3."""
    IDLE, TRAIN, FILTER = "idle", "train", "filter"

    def __init__(self, depth):
        self.depth = depth
        self.state = self.IDLE
        self.start = 0                  # loop start PC
        self.span = 0                   # loop end minus loop start, in packets
        self.trained = set()
        self.table = {}                 # packet bits 8:3 -> BttEntry
        self.pending = None             # insert written in the next cycle
        self.events = []

    @property
    def start_packet(self):
        return self.start >> 3

    def inside(self, packet):
        return packet_distance(packet, self.start_packet) <= self.span

    def next_trained(self, packet):
        return self.inside(packet + 1) and (packet + 1) & 63 in self.trained

    def lookup(self, packet):
        entry = self.table.get(packet & 63)
        return entry if entry is not None and self.inside(packet) else None

    def target_trained(self, entry):
        return entry is not None and entry.target_inside and (entry.target >> 3) & 63 in self.trained

    def index_in_body(self, index):
        return (index - btb_index(self.start)) & 0xFF <= self.span

    def stop(self, cycle, reason):
        if self.state != self.IDLE:
            self.events.append((cycle, "stop", reason))
        self.state = self.IDLE


# PIPELINE RECORDS

@dataclass(eq=False)
class Fetch:
    pc: int
    kind: str                       # redirect, sequential, target, stale, refill
    way: int | None = None          # the one way enabled, None for all four
    pointer: tuple | None = None    # ("tag", set, way) or ("btb", index), written after a four-way hit
    btb_read: bool = True           # F0 reads the BTB, else the BTT serves the fetch
    follows: bool = False           # sequential successor of the fetch issued before it
    first_issue: int | None = None  # issue cycle before a stale replay
    issued: int = -1
    epoch: int = 0
    next_trained: bool = False      # trained bit of the next packet, looked up at issue
    tags: list = field(default_factory=list)
    data: list = field(default_factory=list)
    btb_entry: BtbEntry | None = None
    # F1
    buffered: bool = False
    btb_source: bool = False        # the F2 entry comes from the BTB or a queued write
    entry: BtbEntry | None = None
    btt_entry: BttEntry | None = None
    btt_target_trained: bool = False
    inside: bool = False
    offset: int = 0
    direction: bool = False         # gshare counter read in F1
    gshare_index: int = 0
    # F2
    hit_way: int | None = None
    next_way: int | None = None     # sequential pointer of the line that hit
    resolved: bool = False
    squashed: bool = False


@dataclass
class Packet:
    pc: int
    data: int
    fault: bool
    taken: bool
    slot: int
    target: int
    gshare_index: int
    ras_pointer: int
    epoch: int
    fetch: Fetch
    deliver: int = 0

    def key(self):
        return (self.pc, self.data, self.fault, self.taken, self.slot, self.target,
                self.gshare_index, self.ras_pointer)


@dataclass(frozen=True)
class Update:
    pc: int             # packet that holds the branch's last halfword
    slot: int
    kind: int
    taken: bool
    target: int
    gshare_index: int
    ras_pointer: int
    clear: bool = False


@dataclass
class QueuedWrite:
    index: int
    pointer: bool                   # pointer-only write, else an execute write
    entry: BtbEntry | None = None   # execute write, None for a clear
    way: int = 0
    age: int = 0


@dataclass
class TagWrite:
    index: int
    value: int
    age: int = 0


@dataclass
class Burst:
    line: int
    done: int
    no_allocate: bool = False


@dataclass
class LineWrite:
    line: int
    data: tuple
    way: int
    phase: int = 0


# EXECUTE STAGE

class Execute:
    def __init__(self, model, memory, trace):
        self.model = model
        self.memory = memory
        self.trace = trace
        self.position = 0
        self.expect = trace.start
        self.pending = None         # first halfword of a 32-bit instruction from the previous packet
        self.min_epoch = 0
        self.port_free = 0
        self.done = False
        self.done_cycle = None
        self.errors = []
        self.log = []                   # (cycle, address, cause) of every redirect sent

    def fail(self, message):
        self.errors.append(message)
        self.done = True

    def send(self, cycle, update=None, redirect=None, cause=None):
        if redirect is not None:
            self.log.append((cycle, redirect, cause))
        present = max(cycle + self.model.execute_delay, self.port_free)
        self.port_free = present + 1
        epoch = self.model.present(present, update, redirect)
        if redirect is not None:
            self.min_epoch = epoch
            self.expect = redirect
            self.pending = None

    def packet(self, packet, cycle):
        if packet.epoch < self.min_epoch:
            return False
        if packet.pc != self.expect:
            self.fail(f"cycle {cycle}: packet at {packet.pc:#x} on the true path, expected {self.expect:#x}")
            return False
        base = packet.pc & ~7
        if not packet.fault and packet.data != self.memory.word(base):
            self.fail(f"cycle {cycle}: packet at {packet.pc:#x} does not match memory")
            return True
        if packet.fault:
            retry = self.pending if self.pending is not None else packet.pc
            if self._at_end(packet.pc):
                self._finish(cycle)
            else:
                self.send(cycle, redirect=retry, cause="fault")
            return True
        self._walk(packet, base, cycle)
        return True

    def _at_end(self, address):
        return address == self.trace.end and self.position == len(self.trace.transfers)

    def _finish(self, cycle):
        self.done = True
        self.done_cycle = cycle

    def _walk(self, packet, base, cycle):
        last_half = packet.slot if packet.taken else 3
        slot_address = base + 2 * packet.slot
        half = (packet.pc >> 1) & 3
        while half <= last_half:
            address = base + 2 * half
            if self.pending is not None:
                start, length = self.pending, 4
                self.pending = None
                half += 1
            else:
                if self._at_end(address):
                    self._finish(cycle)
                    return
                start = address
                if self.memory.halfword(address) & 3 == 3:
                    if half == last_half:
                        if packet.taken:
                            # A predicted slot on the first half of a 32-bit instruction restarts fetch there.
                            self._clear(packet, cycle, start)
                            return
                        self.pending = start
                        break
                    length = 4
                    half += 2
                else:
                    length = 2
                    half += 1
            last = start + length - 2
            self.next_pc = start + length
            resolved = self._resolve(packet, cycle, start, length, last, slot_address)

            # Execute is done once the last instruction before the end address
            # has executed, as the testbench's execute stage is.
            if self.position == len(self.trace.transfers) and self.next_pc == self.trace.end:
                self._finish(cycle)
                return
            if not resolved:
                return
        if not packet.taken:
            self.expect = base + 8

    def _resolve(self, packet, cycle, start, length, last, slot_address):
        transfers = self.trace.transfers
        transfer = transfers[self.position] if self.position < len(transfers) else None
        if transfer is not None and transfer.pc < start:
            self.fail(f"trace entry at {transfer.pc:#x} is not at an instruction boundary")
            return False
        at_slot = packet.taken and last == slot_address
        if transfer is None or transfer.pc != start:
            if at_slot:
                self._clear(packet, cycle, start + length)
                return False
            return True
        if transfer.length != length:
            self.fail(f"trace gives length {transfer.length} at {start:#x}, memory gives {length}")
            return False
        if not transfer.taken and transfer.target != start + length:
            self.fail(f"trace entry at {start:#x} is not taken but its target is not the fall-through")
            return False
        self.position += 1
        if transfer.taken:
            self.next_pc = transfer.target
        update = Update(last & ~7, (last >> 1) & 3, transfer.kind, transfer.taken, transfer.target,
                        packet.gshare_index, packet.ras_pointer)
        if at_slot:
            correct = transfer.taken and transfer.target == packet.target
        else:
            correct = not transfer.taken
        if correct:
            self.send(cycle, update)
            if transfer.taken:
                self.expect = transfer.target
                return False
            return True
        self.send(cycle, update, transfer.target, f"mispredict {start:#x}")
        return False

    def _clear(self, packet, cycle, restart):
        update = Update(packet.pc & ~7, packet.slot, CONDITIONAL, False, restart,
                        packet.gshare_index, packet.ras_pointer, clear=True)
        self.model.clears += 1
        self.send(cycle, update, restart, f"clear {packet.pc & ~7 | 2 * packet.slot:#x}")


# FETCH UNIT

class FetchUnit:
    def __init__(self, memory, trace, btt_depth=48, loop_filter=True, way_pointers=True,
                 miss_latency=12, execute_delay=1, errors=None, cycle_limit=None, log=None):
        if miss_latency < 10:
            raise ModelError("the miss latency must be at least 10 cycles")
        self.memory = memory
        self.trace = trace
        self.loop_filter = loop_filter
        self.way_pointers = way_pointers
        self.miss_latency = miss_latency
        self.execute_delay = execute_delay
        self.errors = dict(errors or {})
        self.cycle_limit = cycle_limit or 1000 + 200 * (len(trace.transfers) + 1) * miss_latency

        self.cache = Cache()
        self.btb = [None] * BTB_ENTRIES
        self.gshare = [1] * GSHARE_ENTRIES
        self.gshare_write = None        # (index, value), written at the end of the cycle
        self.history = 0
        self.ras = [(0, None, None)] * RAS_ENTRIES      # return address, its way, the call line
        self.ras_pointer = 0
        self.loop = LoopFilter(btt_depth)

        self.write_queue = [None, None]
        self.update_write = None        # (index, entry) entering the BTB write queue in this cycle
        self.pointer_write = None       # (index, way) entering it from F2
        self.tag_write = None           # (way, set, value) entering the tag pointer writes
        self.tag_writes = [None] * WAYS  # pending sequential-pointer write for each way
        self.burst = None
        self.line_write = None
        self.burst_log = []
        self.address_cycles = []        # cycles of the AXI address handshakes still to come
        self.buffer = None              # (line, data, faults) of a line that had an error
        self.replay = None              # the missing fetch, fetched again after its refill
        self.replay_want = False
        self.replay_pending = False

        self.events = {}
        self.presented = 0
        self.epoch = 0
        self.redirect_cycles = {}
        self.redirect = None            # redirect arrived or held
        self.redirect_epoch = 0
        self.held = None
        self.f1 = None
        self.f2 = None
        self.f2_register = None         # the last fetch that entered F2, valid or not
        self.queue = []

        self.execute = Execute(self, memory, trace)
        self.transfers = []             # (cycle, packet, on true path)
        self.counts = dict.fromkeys(
            ["packets", "redirects", "stale_replays", "four_way_fetches", "btb_reads",
             "btt_predictions", "predicted_taken", "misses", "forced_writes"], 0)
        self.clears = 0
        self.log = log                  # list that collects (cycle, event) when given

    def _note(self, cycle, *fields):
        if self.log is not None:
            self.log.append((cycle, " ".join(str(field) for field in fields)))

    # EXECUTE PORT

    def present(self, cycle, update, redirect):
        epoch = None
        if redirect is not None:
            self.presented += 1
            epoch = self.presented
        self.events.setdefault(cycle, []).append((update, redirect, epoch))
        return epoch

    def _port(self, cycle):
        self.flush = False
        self.update_write = None
        self.pointer_write = None
        self.tag_write = None
        if self.gshare_write is not None:
            index, value = self.gshare_write
            self.gshare[index] = value
            self.gshare_write = None
        for update, redirect, epoch in self.events.pop(cycle - REDIRECT_TO_F0, []):
            if update is not None:
                self._apply_update(update, redirect is not None)
            if redirect is not None:
                self._redirect(cycle, redirect, epoch)

    def _apply_update(self, update, with_redirect):
        if update.clear:
            self.update_write = (btb_index(update.pc), None)
        else:
            if update.kind == CONDITIONAL:
                counter = self.gshare[update.gshare_index]
                counter = min(counter + 1, 3) if update.taken else max(counter - 1, 0)
                self.gshare_write = (update.gshare_index, counter)
            if update.taken and with_redirect:
                entry = BtbEntry(btb_tag(update.pc), update.slot, update.kind, update.target)
                self.update_write = (btb_index(update.pc), entry)
        if not with_redirect:
            return
        history = update.gshare_index ^ ((update.pc >> 3) & HISTORY_MASK)
        pointer = update.ras_pointer
        if not update.clear:
            if update.kind == CONDITIONAL:
                history = ((history << 1) | update.taken) & HISTORY_MASK
            elif update.kind == CALL:
                pointer = (pointer + 1) % RAS_ENTRIES
                self.ras[pointer] = (update.pc + 2 * update.slot + 2, None, None)
            elif update.kind == RETURN:
                pointer = (pointer - 1) % RAS_ENTRIES
        self.history = history
        self.ras_pointer = pointer

    def _redirect(self, cycle, address, epoch):
        self.flush = True
        for fetch in (self.f1, self.f2):
            if fetch is not None:
                fetch.squashed = True
        self.queue = []
        self.redirect = Fetch(address, "redirect")
        self.redirect_epoch = epoch
        self.redirect_cycles[epoch] = cycle - REDIRECT_TO_F0

    # BTB WRITE QUEUE AND TAG POINTER WRITES

    def _queue_full(self):
        return all(slot is not None for slot in self.write_queue)

    def _write_aged(self):
        queued = any(slot is not None and slot.age == WRITE_WAIT_LIMIT - 1 for slot in self.write_queue)
        tags = any(write is not None and write.age == WRITE_WAIT_LIMIT - 1 for write in self.tag_writes)
        return queued or tags

    def _queue_overflow(self):
        return (self.update_write is not None and self._queue_full()
                and not any(slot.pointer for slot in self.write_queue))

    def _drain_slot(self):
        first, second = self.write_queue
        if second is not None and (first is None or second.age > first.age):
            return 1
        return 0 if first is not None else None

    def _write_btb(self, cycle, position):
        write = self.write_queue[position]
        self.write_queue[position] = None
        if write.pointer:
            entry = self.btb[write.index]
            if entry is not None:
                self.btb[write.index] = replace(entry, way=write.way)
        else:
            self.btb[write.index] = write.entry
        self._note(cycle, "Q", f"{write.index:02x}")

    def _place_writes(self, issued, drained):
        queue = self.write_queue
        after_drain = [slot is not None and position != drained for position, slot in enumerate(queue)]
        placed = [False, False]
        update_match = [False, False]
        if self.update_write is not None:
            index, entry = self.update_write
            update_match = [after_drain[s] and queue[s].index == index for s in range(2)]
            if any(update_match):
                position = update_match.index(True)
            elif not after_drain[0]:
                position = 0
            elif not after_drain[1] or not queue[0].pointer:
                position = 1
            else:
                position = 0
            age = queue[position].age if update_match[position] else 0
            queue[position] = QueuedWrite(index, False, entry, age=age)
            placed[position] = True
            after_drain[position] = True
        if self.pointer_write is not None:
            index, way = self.pointer_write
            match = [after_drain[s] and queue[s].index == index and not placed[s] for s in range(2)]
            drop = (self.update_write is not None and self.update_write[0] == index) or any(
                match[s] and not queue[s].pointer for s in range(2))
            position = None
            if drop:
                pass
            elif any(match):
                position = match.index(True)
            elif not after_drain[0]:
                position = 0
            elif not after_drain[1]:
                position = 1
            if position is not None:
                age = queue[position].age if match[position] else 0
                queue[position] = QueuedWrite(index, True, way=way, age=age)
                placed[position] = True
        for position in range(2):
            if queue[position] is not None and not placed[position]:
                if issued and queue[position].age != WRITE_WAIT_LIMIT - 1:
                    queue[position].age += 1

    def _forward(self, index):
        if self.update_write is not None and self.update_write[0] == index:
            return True, self.update_write[1]
        for slot in self.write_queue:
            if slot is not None and not slot.pointer and slot.index == index:
                return True, slot.entry
        return False, None

    def _tag_pointer_step(self, cycle, fetch, fill):
        for way in range(WAYS):
            write = self.tag_writes[way]
            if self.tag_write is not None and self.tag_write[0] == way:
                _, index, value = self.tag_write
                written = write is not None and not (fetch is not None and fetch.way in (None, way)) \
                    and fill != way
                if written:
                    self.cache.tags[write.index][way].next_way = write.value
                    self._note(cycle, "T", way)
                # The new write keeps the age of the one that it replaces.
                age = write.age if write is not None and not written else 0
                self.tag_writes[way] = TagWrite(index, value, age=age)
                continue
            if write is None:
                continue
            if not (fetch is not None and fetch.way in (None, way)) and fill != way:
                self.cache.tags[write.index][way].next_way = write.value
                self.tag_writes[way] = None
                self._note(cycle, "T", way)
            elif fill == way and self.line_write_set == write.index:
                self.tag_writes[way] = None
            elif fetch is not None and write.age != WRITE_WAIT_LIMIT - 1:
                write.age += 1

    # F1

    def _stage1(self, cycle):
        fetch = self.f1
        if fetch is None or fetch.squashed:
            return
        index = btb_index(fetch.pc)
        packet = fetch.pc >> 3
        fetch.buffered = self.buffer is not None and self.buffer[0] == fetch.pc >> 4

        # A queued execute write replaces the entry that F0 read, also for a
        # fetch that the BTT serves.
        forwarded, entry = self._forward(index)
        fetch.btb_source = fetch.btb_read or forwarded
        fetch.entry = entry if forwarded else fetch.btb_entry

        loop = self.loop
        fetch.inside = loop.inside(packet)
        fetch.offset = (packet - loop.start_packet) & 63
        fetch.btt_entry = loop.lookup(packet)
        fetch.btt_target_trained = loop.target_trained(fetch.btt_entry)

        fetch.gshare_index = (packet ^ self.history) & HISTORY_MASK
        fetch.direction = self.gshare[fetch.gshare_index] >= 2

    # F2

    def _prediction(self, fetch):
        """Taken, slot, kind, target, target way, pointer, and whether the entry came from the BTB."""
        if fetch.btb_source:
            entry = fetch.entry
            hit = entry is not None and entry.tag == btb_tag(fetch.pc)
        else:
            entry = fetch.btt_entry
            hit = entry is not None
        if not hit or entry.slot < (fetch.pc >> 1) & 3:
            return None
        taken = entry.kind != CONDITIONAL or fetch.direction
        if entry.kind == RETURN:
            target, way, call_line = self.ras[self.ras_pointer]
            pointer = ("tag",) + call_line if call_line is not None else None
        else:
            target, way = entry.target, entry.way
            pointer = ("btb", btb_index(fetch.pc))
        return taken, entry, target, way, pointer

    def _stage2(self, cycle):
        self.f2_break = None
        self.miss = None
        self.commit = None
        fetch = self.f2
        if fetch is None or fetch.squashed:
            return
        beat = (fetch.pc >> 3) & 1
        hit = None
        if fetch.buffered:
            data, fault = self.buffer[1][beat], self.buffer[2][beat]
        else:
            tag = line_tag(fetch.pc)
            ways = range(WAYS) if fetch.way is None else [fetch.way]
            hit = next((w for w in ways if fetch.tags[w].tag == tag), None)
            if hit is not None:
                fetch.hit_way = hit
                fetch.next_way = fetch.tags[hit].next_way
                data, fault = fetch.data[hit][beat], False
        prediction = self._prediction(fetch)
        taken = prediction is not None and prediction[0]
        if hit is None and not fetch.buffered:
            if fetch.way is not None:
                self.counts["stale_replays"] += 1
                self._note(cycle, "S", f"{fetch.pc:08x}")
                self.f2_break = Fetch(fetch.pc, "stale", None, fetch.pointer, fetch.btb_source,
                                      first_issue=fetch.first_issue if fetch.first_issue is not None
                                      else fetch.issued)
            else:
                self._note(cycle, "M", f"{fetch.pc:08x}")
                self.miss = fetch
                if taken:
                    self.f2_break = self._target(fetch, prediction)
            return
        fetch.resolved = True
        self.commit = fetch
        self._predict(cycle, fetch, data, fault, prediction)
        if taken:
            self.f2_break = self._target(fetch, prediction)

    def _target(self, fetch, prediction):
        _, entry, target, way, pointer = prediction
        loop = self.loop
        btb_read = not (loop.state == loop.FILTER and not fetch.btb_source and entry.kind != RETURN
                        and fetch.btt_target_trained)
        if not self.way_pointers:
            way = None
        return Fetch(target, "target", way, pointer, btb_read)

    def _predict(self, cycle, fetch, data, fault, prediction):
        base = fetch.pc & ~7
        if fetch.hit_way is not None and not fetch.buffered:
            self.plru_hit = (set_index(fetch.pc), fetch.hit_way)

            # A four-way fetch that should have had a pointer writes the way it found.
            if fetch.way is None and self.way_pointers and fetch.pointer is not None:
                if fetch.pointer[0] == "tag":
                    _, index, way = fetch.pointer
                    self.tag_write = (way, index, fetch.hit_way)
                else:
                    self.pointer_write = (fetch.pointer[1], fetch.hit_way)

        ras_pointer = self.ras_pointer
        taken = False
        slot = 0
        target = 0
        if prediction is not None:
            taken, entry, target, _, _ = prediction
            if entry.kind == CONDITIONAL:
                self.history = ((self.history << 1) | taken) & HISTORY_MASK
        if taken:
            slot = entry.slot
            if entry.kind == RETURN:
                self.ras_pointer = (self.ras_pointer - 1) % RAS_ENTRIES
            if entry.kind == CALL:
                back = base + 2 * slot + 2
                call_line = None
                if fetch.buffered:
                    back_way = None
                elif back >> 4 == fetch.pc >> 4:
                    back_way = fetch.hit_way
                else:
                    back_way = fetch.next_way
                    call_line = (set_index(fetch.pc), fetch.hit_way)
                self.ras_pointer = (self.ras_pointer + 1) % RAS_ENTRIES
                self.ras[self.ras_pointer] = (back, back_way, call_line)
        else:
            target = 0
        self._loop_step(cycle, fetch, prediction, taken)
        packet = Packet(fetch.pc, data, fault, taken, slot, target, fetch.gshare_index, ras_pointer,
                        fetch.epoch, fetch, cycle + 1)
        self.queue.append(packet)

    def _loop_step(self, cycle, fetch, prediction, taken):
        """Training and state of the loop filter after an F2 commit."""
        loop = self.loop
        self.loop_next = None
        if not self.loop_filter:
            return
        packet = fetch.pc >> 3
        entry = prediction[1] if prediction is not None else None
        target = prediction[2] if prediction is not None else 0
        btb_hit = fetch.btb_source and fetch.entry is not None and fetch.entry.tag == btb_tag(fetch.pc)
        if loop.state == loop.IDLE:
            back = packet - (target >> 3)
            if taken and entry.kind in (CONDITIONAL, JUMP) and 0 <= back < LOOP_PACKETS:
                self.loop_next = ("train", target, back)
            return
        if fetch.inside and fetch.btb_source:
            self.loop_trained = packet & 63
            if btb_hit:
                self.loop_insert = (packet & 63, fetch.entry)
        if not fetch.inside:
            self.loop_next = ("stop", "left the body")
        elif taken and fetch.offset == loop.span and target == loop.start:
            self.loop_next = ("filter",)

    # F0

    def _sequential(self, fetch):
        packet = (fetch.pc & ~7) + 8
        loop = self.loop
        btb_read = not (loop.state == loop.FILTER and fetch.next_trained)
        if not fetch.pc & 8:
            return Fetch(packet, "sequential", fetch.way, None, btb_read, follows=True)
        if not fetch.follows:
            return Fetch(packet, "sequential", None, None, btb_read, follows=True)

        # The first packet of the next line takes the pointer read with the first
        # packet of this line, which is in F2 now.
        first = self.f2_register
        way = first.next_way if first.hit_way is not None and self.way_pointers else None
        pointer = ("tag", set_index(first.pc), first.hit_way or 0)
        return Fetch(packet, "sequential", way, pointer, btb_read, follows=True)

    def _stage0(self, cycle):
        loop = self.loop
        filtering = loop.state == loop.FILTER
        line_write = self.line_write
        redirect_wait = self._queue_overflow() or (
            line_write is not None and line_write.phase == 1 and self.redirect is not None
            and (self.redirect.pc >> 3) & 0x1FF == (set_index(line_write.line << 4) << 1 | 1))
        grant = self.redirect is not None and not redirect_wait
        normal_go = (self.redirect is None and line_write is None and not self._write_aged()
                     and not self._queue_full())

        candidate = None
        from_replay = False
        if self.replay_pending:
            candidate = replace(self.replay)
            from_replay = True
        elif self.f2_break is not None:
            candidate = self.f2_break
            if candidate.kind == "stale":
                candidate.btb_read = candidate.btb_read or not filtering
        elif self.held is not None:
            candidate = self.held
            candidate.btb_read = candidate.btb_read or not filtering
        elif self.f1 is not None:
            candidate = self._sequential(self.f1)

        fetch = None
        if grant:
            fetch = self.redirect
            self.redirect = None
            self.epoch = self.redirect_epoch
            self.counts["redirects"] += 1
            self._note(cycle, "R", f"{fetch.pc:08x}")
        elif normal_go and candidate is not None:
            fetch = candidate
        elif candidate is not None and self.redirect is None and line_write is None:
            self.counts["forced_writes"] += 1

        self.replay_taken = normal_go and from_replay
        if not normal_go and self.redirect is None and not self.flush and self.miss is None \
                and candidate is not None and not from_replay:
            self.held = candidate
        else:
            self.held = None

        self.issued = fetch
        if fetch is not None:
            self._issue(fetch, cycle)
            if self.miss is not None and not grant:
                fetch = None
        self.f2 = self.f1 if self.f1 is not None and not self.flush and self.f2_break is None \
            and self.miss is None and not self.f1.squashed else None
        if self.f1 is not None:
            self.f2_register = self.f1
        self.f1 = fetch

    def _issue(self, fetch, cycle):
        fetch.issued = cycle
        fetch.epoch = self.epoch
        index = set_index(fetch.pc)
        if not self.way_pointers:
            fetch.way = None
        if fetch.way is None:
            self.counts["four_way_fetches"] += 1
        if fetch.btb_read:
            self.counts["btb_reads"] += 1
            fetch.btb_entry = self.btb[btb_index(fetch.pc)]
        else:
            self.counts["btt_predictions"] += 1
        fetch.tags = [replace(entry) for entry in self.cache.tags[index]]
        fetch.data = list(self.cache.data[index])
        fetch.next_trained = self.loop.next_trained(fetch.pc >> 3)
        self._note(cycle, "I", f"{fetch.pc:08x}", "1111" if fetch.way is None else f"{1 << fetch.way:04b}",
                   int(fetch.btb_read))

    # REFILL

    def _refill_step(self, cycle):
        """Line write and burst completion in this cycle, before F2 touches the pseudo-LRU."""
        self.line_written = False
        self.burst_finished = False
        self.fill_way = None
        while self.address_cycles and self.address_cycles[0][0] == cycle:
            _, address = self.address_cycles.pop(0)
            self.counts["misses"] += 1
            self._note(cycle, "B", f"{address:08x}")
        write = self.line_write
        self.line_write_set = None
        self.busy = self.burst is not None or write is not None
        self.write_go = write is not None and self.redirect is None
        if self.write_go:
            index = set_index(write.line << 4)
            self.line_write_set = index
            if write.phase == 0:
                self.fill_way = write.way
        burst = self.burst
        self.next_write = None
        self.next_buffer = None
        if burst is not None and burst.done == cycle:
            base = burst.line << 4
            data, faults = [], []
            for beat in range(2):
                address = base + 8 * beat
                data.append(self.memory.word(address))
                faults.append(self._beat_error(address))
            self.burst_finished = True
            self.burst_error = any(faults) or burst.no_allocate
            if any(faults) and not burst.no_allocate:
                self.next_buffer = (burst.line, tuple(data), tuple(faults))
            elif not burst.no_allocate:
                self.next_write = LineWrite(burst.line, tuple(data), self.cache.victim(set_index(base)))

    def _refill_end(self, cycle):
        write = self.line_write
        if self.write_go:
            index = set_index(write.line << 4)
            if write.phase == 0:
                self.cache.tags[index][write.way] = TagEntry(line_tag(write.line << 4))
                self.cache.data[index][write.way] = write.data
                self._note(cycle, "W", write.way, 0)
                write.phase = 1
            else:
                self._note(cycle, "W", write.way, 1)
                self.line_write = None
                self.line_written = True
        if self.burst_finished:
            self.burst = None
            if self.next_write is not None:
                self.line_write = self.next_write

        miss = self.miss
        if miss is not None and not self.busy:
            line = miss.pc >> 4
            done = cycle + self.miss_latency - 5
            self.burst = Burst(line, done)
            self.address_cycles.append((cycle + 1, miss.pc & ~7))
            self.burst_log.append((cycle + 1, miss.pc & ~7))
            self.buffer = None

        if self.flush:
            self.buffer = None
        elif self.next_buffer is not None:
            self.buffer = self.next_buffer

        want_now = miss is not None or (self.replay_want and not self.flush)
        if self.flush:
            self.replay_want = False
            self.replay_pending = False
        elif (self.burst_finished and self.burst_error) or self.line_written:
            self.replay_want = False
            self.replay_pending = want_now
        else:
            self.replay_want = want_now
            if self.replay_taken:
                self.replay_pending = False
        if miss is not None:
            self.replay = Fetch(miss.pc, "refill", None, miss.pointer, True)

    def _beat_error(self, address):
        count = self.errors.get(address, 0)
        if count == 0:
            return False
        if count > 0:
            self.errors[address] = count - 1
        return True

    # END OF CYCLE

    def _end_cycle(self, cycle):
        fetch = self.issued
        drained = None
        if fetch is None or not fetch.btb_read:
            drained = self._drain_slot()
            if drained is not None:
                self._write_btb(cycle, drained)
        self._place_writes(fetch is not None, drained)
        self._tag_pointer_step(cycle, fetch, self.fill_way)
        self._refill_end(cycle)
        if self.plru_hit is not None:
            index, way = self.plru_hit
            if not (self.fill_way is not None and self.line_write_set == index):
                self.cache.touch(index, way)
        if self.fill_way is not None:
            self.cache.touch(self.line_write_set, self.fill_way)
        self._loop_end(cycle)

    def _loop_end(self, cycle):
        loop = self.loop
        state = loop.state
        if state == loop.IDLE:
            loop.trained = set()
            loop.table = {}
        else:
            if loop.pending is not None:
                key, entry = loop.pending
                loop.table[key] = entry
            if self.loop_trained is not None:
                loop.trained.add(self.loop_trained)
        loop.pending = None
        full = False
        if state != loop.IDLE and self.loop_insert is not None:
            key, entry = self.loop_insert
            if key in loop.table or len(loop.table) < loop.depth:
                inside = loop.inside(entry.target >> 3)
                loop.pending = (key, BttEntry(entry.slot, entry.kind, entry.target, entry.way, inside))
            else:
                full = True
        written = (self.update_write is not None and loop.index_in_body(self.update_write[0])) or (
            self.pointer_write is not None and loop.index_in_body(self.pointer_write[0]))
        step = self.loop_next
        if self.flush or not self.loop_filter:
            loop.stop(cycle, "redirect")
        elif state == loop.IDLE:
            if step is not None and step[0] == "train":
                _, target, back = step
                loop.state = loop.TRAIN
                loop.start = target
                loop.span = back
                loop.events.append((cycle, "train", hex(target + 8 * back & ~7)))
        elif step is not None and step[0] == "stop":
            loop.stop(cycle, "fetch left the body")
        elif written:
            loop.stop(cycle, "BTB write in the body")
        elif full:
            loop.stop(cycle, "BTT full")
        elif step is not None and step[0] == "filter":
            if loop.state == loop.TRAIN:
                loop.events.append((cycle, "filter", hex((loop.start_packet + loop.span) << 3)))
            loop.state = loop.FILTER

    # DECODE

    def _deliver(self, cycle):
        while self.queue and self.queue[0].deliver == cycle:
            packet = self.queue.pop(0)
            self.counts["packets"] += 1
            self._note(cycle, "D", f"{packet.pc:08x}", int(packet.taken))
            if packet.taken:
                self.counts["predicted_taken"] += 1
            true_path = not self.execute.done and self.execute.packet(packet, cycle)
            self.transfers.append((cycle, packet, true_path))

    # RUN

    def run(self):
        """Runs until execute passes the end address. Fetch goes on for the next
        cycle, in which the testbench presents WFI, and the address handshake of
        a miss in that cycle is counted too."""
        self.present(0, None, self.trace.start)
        self.execute.log.append((0, self.trace.start, "start"))
        for cycle in itertools.count(1):
            if cycle > self.cycle_limit:
                self.execute.fail(f"no progress after {cycle} cycles")
            if self.execute.done_cycle is not None and cycle == self.execute.done_cycle + 2:
                while self.address_cycles and self.address_cycles[0][0] == cycle:
                    self.address_cycles.pop(0)
                    self.counts["misses"] += 1
                break
            self._port(cycle)
            self._deliver(cycle)
            if self.execute.done and self.execute.done_cycle is None:
                self.cycles = cycle + 1
                break
            if self.execute.done_cycle == cycle:
                self.cycles = cycle + 1
            self.plru_hit = None
            self.loop_next = self.loop_trained = self.loop_insert = None
            self._refill_step(cycle)
            self._stage2(cycle)
            self._stage1(cycle)
            self._stage0(cycle)
            self._end_cycle(cycle)
        return self

    def counters(self):
        """The eight event counters in the order of the counter ring."""
        counts = self.counts
        return [counts["packets"], counts["redirects"], counts["misses"], counts["stale_replays"],
                counts["four_way_fetches"], counts["btb_reads"], counts["btt_predictions"],
                counts["predicted_taken"]]

    # FIGURES

    def true_stream(self):
        return [packet.key() for _, packet, true_path in self.transfers if true_path]

    def figures(self):
        sequential_packets = sequential_cycles = 0
        bubbles = 0
        latency = 0
        stale = 0
        seen_epochs = set()
        transfers = self.transfers
        for position, (cycle, packet, true_path) in enumerate(transfers):
            if not true_path:
                continue
            kind = packet.fetch.kind
            if packet.epoch not in seen_epochs:
                seen_epochs.add(packet.epoch)
                if kind == "redirect":
                    latency = max(latency, cycle - self.redirect_cycles[packet.epoch])
            if kind == "stale":
                stale = max(stale, packet.fetch.issued - packet.fetch.first_issue)
            if position == 0:
                continue
            before_cycle, before, before_true = transfers[position - 1]
            if not before_true or before.epoch != packet.epoch:
                continue
            if kind == "sequential" and not before.taken and packet.pc == (before.pc & ~7) + 8:
                sequential_packets += 1
                sequential_cycles += cycle - before_cycle
            if kind == "target" and before.taken and packet.pc == before.target:
                bubbles = max(bubbles, cycle - before_cycle - 1)
        counts = self.counts
        return {
            "packets": counts["packets"],
            "cycles": self.cycles,
            "seq_packets_per_kcycle": 1000 * sequential_packets // sequential_cycles if sequential_cycles else 0,
            "taken_hit_bubbles": bubbles,
            "redirect_to_packet_cycles": latency,
            "stale_replay_cycles": stale,
            "redirects": counts["redirects"],
            "stale_replays": counts["stale_replays"],
            "four_way_fetches": counts["four_way_fetches"],
            "btb_reads": counts["btb_reads"],
            "btt_predictions": counts["btt_predictions"],
            "predicted_taken": counts["predicted_taken"],
            "misses": counts["misses"],
        }


def simulate(memory, trace, **options):
    return FetchUnit(memory, trace, **options).run()


def check(memory, trace, **options):
    model = simulate(memory, trace, **options)
    problems = list(model.execute.errors)
    other_options = dict(options, loop_filter=not options.get("loop_filter", True))
    other = simulate(memory, trace, **other_options)
    problems += [f"with the loop filter {'on' if other.loop_filter else 'off'}: {e}" for e in other.execute.errors]
    if not problems:
        mine, theirs = model.true_stream(), other.true_stream()
        if mine != theirs:
            position = next((i for i, (a, b) in enumerate(zip(mine, theirs)) if a != b), min(len(mine), len(theirs)))
            problems.append(f"packet stream differs with the loop filter on and off at true-path packet {position}")
        elif model.counts["redirects"] != other.counts["redirects"]:
            problems.append("redirect count differs with the loop filter on and off")
    return model, problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Packet-level reference model of the Igloo-IFU fetch unit.")
    parser.add_argument("case", help="program path without .mem or .trace")
    parser.add_argument("--btt-depth", type=int, default=48)
    parser.add_argument("--no-loop-filter", action="store_true")
    parser.add_argument("--no-way-pointers", action="store_true")
    parser.add_argument("--miss-latency", type=int, default=12,
                        help="cycles a miss adds at decode over a hit (default 12)")
    parser.add_argument("--execute-delay", type=int, default=1,
                        help="cycles from a packet at decode to its update at the port (default 1)")
    parser.add_argument("--detail", action="store_true", help="also print loop filter events")
    args = parser.parse_args(argv)
    if args.btt_depth < 1:
        parser.error("--btt-depth must be at least 1")
    try:
        memory = Memory.from_readmemh(args.case + ".mem")
        trace = Trace.from_file(args.case + ".trace")
        model, problems = check(memory, trace, btt_depth=args.btt_depth, loop_filter=not args.no_loop_filter,
                                way_pointers=not args.no_way_pointers, miss_latency=args.miss_latency,
                                execute_delay=args.execute_delay)
    except (ModelError, OSError) as error:
        print(f"MODEL ERROR {error}")
        print("MODEL FAIL")
        return 1
    if not model.execute.done_cycle:
        problems.append("the trace did not reach its end")
    for name, value in model.figures().items():
        print(f"FIGURE {name} {value}")
    print("COUNTERS " + " ".join(str(count) for count in model.counters()))
    if args.detail:
        print(f"DETAIL forced_write_cycles {model.counts['forced_writes']}")
        print(f"DETAIL clear_updates {model.clears}")
        for cycle, event, what in model.loop.events:
            print(f"DETAIL loop {cycle} {event} {what}")
    for problem in problems:
        print(f"CHECK {problem}")
    print("MODEL FAIL" if problems else "MODEL PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

# Load queue reference model

from dataclasses import dataclass, field

THREADS = 2
CAUSE_STORE_HIT = 0
CAUSE_MISMATCH = 1
CAUSE_ECC = 2

# A search accepted at E is honoured by a retirement at E+4 or later.
SEARCH_MARGIN = 4
# A writeback accepted at W lets its load retire at W+4 or later.
WRITEBACK_MARGIN = 4
# A store accepted at E is sampled as a clear at E+4 by the reorder buffer.
STORE_CLEAR_EDGES = 4
# Register reads cross into rp_clk, so a value seen this many clk edges
# before the acknowledge is still a correct answer.
REGISTER_WINDOW = 64
# A load that waits this long with rt valid held is reported as stuck.
STUCK_EDGES = 400
# The trace cannot time these exactly, so the bounds are generous. A failed
# re-read is cleared from this many edges after its response, and a marked
# load that waits with rt valid gets its re-read request within this many
# edges at which rrq ready is high.
FAILED_CLEAR_EDGES = 8
REREAD_START_EDGES = 16


# SEC-DED (72,64)

def _data_positions():
    positions = []
    position = 1
    while len(positions) < 64:
        if position & (position - 1):
            positions.append(position)
        position += 1
    return positions


DATA_POSITIONS = _data_positions()


def ecc_encode(data):
    check = 0
    for k in range(7):
        parity = 0
        for bit, position in enumerate(DATA_POSITIONS):
            if position >> k & 1:
                parity ^= data >> bit & 1
        check |= parity << k
    overall = bin(data).count("1") + bin(check).count("1")
    return check | (overall & 1) << 7


def ecc_decode(data, ecc):
    """Return (corrected data, status) with status 'clean', 'corrected' or 'uncorrectable'."""
    syndrome = (ecc_encode(data) ^ ecc) & 0x7F
    parity = (bin(data).count("1") + bin(ecc).count("1")) & 1
    if syndrome == 0 and parity == 0:
        return data, "clean"
    if parity == 1:
        if syndrome in DATA_POSITIONS:
            return data ^ 1 << DATA_POSITIONS.index(syndrome), "corrected"
        return data, "corrected"
    return data, "uncorrectable"


# Load fields

def byte_mask(offset, size):
    first = offset & 7
    mask = 0
    for byte in range(first, first + (1 << size)):
        if byte < 8:
            mask |= 1 << byte
    return mask


def is_wide(offset, size):
    return (offset & 7) + (1 << size) > 8


def is_split(offset, size):
    return offset + (1 << size) > 64


@dataclass
class Writeback:
    edge: int
    line: int
    data: int
    ecc: int
    offset: int
    size: int
    rob: int
    snooped: bool

    @property
    def line12(self):
        return self.line & 0xFFF

    @property
    def chunk(self):
        return self.offset >> 3

    @property
    def mask(self):
        return byte_mask(self.offset, self.size)

    @property
    def wide(self):
        return is_wide(self.offset, self.size)

    @property
    def split(self):
        return is_split(self.offset, self.size)


@dataclass
class Entry:
    tag: int
    alloc_edge: int
    writeback: Writeback = None
    # snoop edges whose mark is written and not yet cleared by a re-read
    marks: list = field(default_factory=list)
    # snoop edges whose mark waits for the head test at E+2
    pending_marks: list = field(default_factory=list)
    snooped_mark: bool = False
    store_hits: list = field(default_factory=list)
    failed: tuple = None
    clear_sent: int = None
    reread_edge: int = None
    reread_done: bool = False
    ever_marked: bool = False

    def marked_before(self, edge):
        if self.snooped_mark:
            return True
        return any(mark <= edge for mark in self.marks)

    def is_marked(self):
        return self.snooped_mark or bool(self.marks) or bool(self.pending_marks)


@dataclass
class Finding:
    edge: int
    text: str

    def __str__(self):
        return f"edge {self.edge}: {self.text}"


class ThreadState:
    def __init__(self, entries):
        self.entries_per_thread = entries
        self.head = 0
        self.tail = 0
        self.gen = 0
        self.slots = {}
        self.freed = 0
        self.rt_valid = False
        self.rt_two = False
        self.cl_ready = False
        self.wait_start = None
        self.reread_wait = 0
        # answers that the L1 owes for requests of cancelled re-reads, and the edge at which each tag was flushed
        self.owed = 0
        self.flushed_tags = {}

    # positions are kept linear, 0 .. 2 * entries - 1
    def span(self):
        return 2 * self.entries_per_thread

    def count(self):
        return (self.tail - self.head) % self.span()

    def linear(self, pos):
        wrap = pos >> 7 & 1
        index = pos & 0x7F
        return wrap * self.entries_per_thread + index

    def tag_of(self, linear, gen):
        wrap = linear // self.entries_per_thread
        index = linear % self.entries_per_thread
        return gen << 8 | wrap << 7 | index

    def distance(self, linear):
        return (linear - self.head) % self.span()

    def at(self, offset):
        return (self.head + offset) % self.span()

    def live(self):
        """Live positions from the head, oldest first."""
        return [self.at(offset) for offset in range(self.count())]

    def entry_by_tag(self, tag):
        linear = ((tag >> 7 & 1) * self.entries_per_thread) + (tag & 0x7F)
        entry = self.slots.get(linear)
        if entry is not None and entry.tag == tag:
            return linear, entry
        return linear, None


class LoadQueueModel:
    """Transaction-level model of the queue. Feed it every edge with edge()."""

    def __init__(self, entries_per_thread=64):
        self.entries_per_thread = entries_per_thread
        self.findings = []
        self.checked = {"retired loads": 0, "clears": 0, "re-read requests": 0, "re-read results": 0,
                        "store hits": 0, "marks": 0, "register reads": 0}
        self.history = []
        self.in_reset = False
        self.edge_number = 0
        self.rrq_ready = False
        self.reset_queue()

    # state

    def reset_queue(self):
        self.threads = [ThreadState(self.entries_per_thread) for _ in range(THREADS)]
        self.pending_snoops = []
        # counters 2 to 7 by thread and cause, then the corrected count (register 8)
        self.counter_low = [0] * 7
        self.counter_high = [0] * 7
        self.counter_events = [[] for _ in range(7)]
        self.ctrl = 0x7
        self.rrq_ready = False

    def report(self, text):
        self.findings.append(Finding(self.edge_number, text))

    @property
    def store_check(self):
        return bool(self.ctrl & 1)

    @property
    def snoop_check(self):
        return bool(self.ctrl & 2)

    @property
    def reread_enable(self):
        return bool(self.ctrl & 4)

    # one edge

    def edge(self, number, events):
        """Apply every transfer of one rising edge, given as (name, fields) pairs."""
        self.edge_number = number
        by_name = {}
        for name, fields in events:
            by_name.setdefault(name, []).append(fields)

        # Apply resets
        for fields in by_name.get("rst", []):
            self.apply_reset(fields)
        if self.in_reset:
            for name in by_name:
                if name not in ("rst", "level", "reg", "ctrl"):
                    self.report(f"{name} transfer while the queue is in reset")
            for fields in by_name.get("level", []):
                self.apply_levels(fields)
            return

        # Check what the registers before this edge owe
        self.check_credits(by_name)
        self.resolve_marks()
        self.check_missing_clears(by_name)
        for thread in range(THREADS):
            for fields in by_name.get(f"cl{thread}", []):
                self.take_clear(thread, fields)

        # Retire, flush and allocate
        for state in self.threads:
            state.freed = 0
        for thread in range(THREADS):
            retired = by_name.get(f"rt{thread}", [])
            if retired:
                self.retire(thread, retired[0]["n"])
            else:
                self.note_wait(thread)
        for thread in range(THREADS):
            for fields in by_name.get(f"fl{thread}", []):
                self.flush(thread, fields["pos"])
        for thread in range(THREADS):
            for fields in by_name.get(f"al{thread}", []):
                self.allocate(thread, fields)

        # Apply writebacks, searches and re-read transfers
        for port in range(3):
            for fields in by_name.get(f"wb{port}", []):
                self.writeback(fields)
        for port in range(2):
            for fields in by_name.get(f"st{port}", []):
                self.store(fields)
        for fields in by_name.get("sn", []):
            self.snoop(fields)
        for fields in by_name.get("rrq", []):
            self.take_reread_request(fields)
        for fields in by_name.get("rrs", []):
            self.take_reread_response(fields)

        # Check register accesses and keep the values for later reads
        for fields in by_name.get("reg", []):
            self.register_access(fields)
        self.history.append((number, self.counter_low[:], self.counter_high[:],
                             [state.count() for state in self.threads], self.ctrl))
        if len(self.history) > REGISTER_WINDOW:
            self.history.pop(0)
        for events in self.counter_events:
            while events and events[0] <= number - REGISTER_WINDOW:
                events.pop(0)

        # Take the levels for the following edges
        for fields in by_name.get("level", []):
            self.apply_levels(fields)

    def apply_reset(self, fields):
        if fields.get("clk", 1) == 0:
            self.in_reset = True
            self.reset_queue()
            self.history.clear()
        elif self.in_reset:
            self.in_reset = False
            self.reset_queue()

    def apply_levels(self, fields):
        for thread, state in enumerate(self.threads):
            valid = bool(fields.get(f"rt{thread}v", 0))
            two = bool(fields.get(f"rt{thread}two", 0))
            if (valid, two) != (state.rt_valid, state.rt_two):
                state.wait_start = None
            state.rt_valid = valid
            state.rt_two = two
            state.cl_ready = bool(fields.get(f"cl{thread}rdy", 0))
        self.rrq_ready = bool(fields.get("rrqrdy", 0))

    # credits

    def check_credits(self, by_name):
        for thread, state in enumerate(self.threads):
            printed = by_name.get(f"cr{thread}", [])
            count = printed[0]["count"] if printed else 0
            if count != state.freed:
                self.report(f"cr{thread}_count is {count}, expected {state.freed} "
                            f"entries freed at edge {self.edge_number - 1}")

    # marks, with the head test made at E+2 on the head of that edge

    def resolve_marks(self):
        keep = []
        for thread, linear, entry, snoop_edge in self.pending_snoops:
            state = self.threads[thread]
            if state.slots.get(linear) is not entry:
                continue
            if self.edge_number < snoop_edge + 2:
                keep.append((thread, linear, entry, snoop_edge))
                continue
            entry.pending_marks.remove(snoop_edge)
            if state.distance(linear) != 0:
                entry.marks.append(snoop_edge)
                entry.ever_marked = True
                self.checked["marks"] += 1
        self.pending_snoops = keep

    # clears

    def due_hits(self, state, edge):
        """Live loads of a thread that need a clear by now, oldest first.

        A store hit accepted at or before edge is due, and so is a failed
        re-read whose response came FAILED_CLEAR_EDGES before the store bound.
        """
        due = []
        failed_edge = edge + STORE_CLEAR_EDGES - FAILED_CLEAR_EDGES
        for linear in state.live():
            entry = state.slots[linear]
            if any(hit <= edge for hit in entry.store_hits):
                due.append((linear, entry))
            elif entry.failed is not None and entry.failed[1] <= failed_edge:
                due.append((linear, entry))
        return due

    def clear_outstanding(self, state, linear):
        """True when a clear for this load or an older one was sent and its flush is pending."""
        for older in state.live():
            entry = state.slots[older]
            if entry.clear_sent is not None:
                return True
            if older == linear:
                break
        return False

    def check_missing_clears(self, by_name):
        for thread, state in enumerate(self.threads):
            if not state.cl_ready or by_name.get(f"cl{thread}"):
                continue
            for linear, entry in self.due_hits(state, self.edge_number - STORE_CLEAR_EDGES):
                if not self.clear_outstanding(state, linear):
                    if entry.store_hits:
                        reason = f"hit by a store at edge {min(entry.store_hits)}"
                    else:
                        reason = f"failed its re-read at edge {entry.failed[1]}"
                    self.report(f"thread {thread}: no clear for tag {entry.tag:x}, {reason}, "
                                f"with cl{thread}_ready high")
                break

    def take_clear(self, thread, fields):
        state = self.threads[thread]
        tag = fields["tag"]
        cause = fields["cause"]
        linear, entry = state.entry_by_tag(tag)
        self.checked["clears"] += 1
        if cause <= CAUSE_ECC:
            self.count_event(3 * thread + cause)
        if entry is None:
            self.report(f"cl{thread} names tag {tag:x}, which is not a live load")
            return
        if cause == CAUSE_STORE_HIT:
            if not any(hit <= self.edge_number - STORE_CLEAR_EDGES for hit in entry.store_hits):
                self.report(f"cl{thread} tag {tag:x} cause store hit without a store hit "
                            f"accepted by edge {self.edge_number - STORE_CLEAR_EDGES}")
        elif cause == CAUSE_MISMATCH and not self.reread_enable and entry.ever_marked:
            pass
        elif cause in (CAUSE_MISMATCH, CAUSE_ECC):
            if entry.failed is None or entry.failed[0] != cause:
                self.report(f"cl{thread} tag {tag:x} cause {cause} without that re-read result")
        else:
            self.report(f"cl{thread} tag {tag:x} has the unused cause 3")
        for older_linear, older in self.due_hits(state, self.edge_number - STORE_CLEAR_EDGES):
            if state.distance(older_linear) < state.distance(linear) and older.clear_sent is None:
                self.report(f"cl{thread} names tag {tag:x}, but the older tag {older.tag:x} "
                            f"was due for a clear")
            break
        entry.clear_sent = self.edge_number

    # re-read

    def take_reread_request(self, fields):
        thread = fields["thread"]
        state = self.threads[thread]
        # A request withdrawn by a flush at F can still be taken at F+1 and is answered. A load allocated at F
        # may carry the same tag, but it cannot be asked for this soon.
        if self.edge_number - state.flushed_tags.get(fields["tag"], -2) <= 1:
            state.owed += 1
            return
        linear, entry = state.entry_by_tag(fields["tag"])
        if entry is None:
            self.report(f"rrq tag {fields['tag']:x} names no live load")
            return
        self.checked["re-read requests"] += 1
        if state.owed:
            self.report(f"rrq tag {fields['tag']:x} taken while {state.owed} answers to cancelled requests "
                        f"of thread {thread} are owed")
        if entry.writeback is None:
            self.report(f"rrq tag {fields['tag']:x} for a load that is not written back")
            return
        if not entry.ever_marked:
            self.report(f"rrq tag {fields['tag']:x} for a load that was never marked")
        if state.distance(linear) > 1:
            self.report(f"rrq tag {fields['tag']:x} is neither the head nor the load after it")
        writeback = entry.writeback
        for name, expected in (("line", writeback.line), ("offset", writeback.offset),
                               ("size", writeback.size), ("rob", writeback.rob)):
            if fields[name] != expected:
                self.report(f"rrq tag {fields['tag']:x} {name} {fields[name]:x}, expected {expected:x}")
        entry.reread_edge = self.edge_number
        entry.reread_done = False
        state.reread_wait = 0
        _, status = ecc_decode(writeback.data, writeback.ecc)
        if status == "corrected":
            self.count_event(6)

    def take_reread_response(self, fields):
        state = self.threads[fields["thread"]]
        # The L1 answers a thread's requests in the order taken, so an owed answer comes first
        if state.owed:
            state.owed -= 1
            return
        _, entry = state.entry_by_tag(fields["tag"])
        if entry is None or entry.reread_edge is None or entry.reread_done:
            return
        entry.reread_done = True
        self.checked["re-read results"] += 1
        writeback = entry.writeback
        data, status = ecc_decode(writeback.data, writeback.ecc)
        if status == "uncorrectable":
            entry.failed = (CAUSE_ECC, self.edge_number)
        elif data != fields["data"] or (writeback.split and writeback.line & 0x3F == 0x3F):
            entry.failed = (CAUSE_MISMATCH, self.edge_number)
        else:
            entry.marks = [mark for mark in entry.marks if mark > entry.reread_edge]
            entry.snooped_mark = False

    # retirement

    def note_wait(self, thread):
        state = self.threads[thread]
        self.note_reread_wait(thread)
        if not state.rt_valid:
            state.wait_start = None
            return
        if state.wait_start is None:
            state.wait_start = self.edge_number
        elif self.edge_number - state.wait_start == STUCK_EDGES:
            self.report(f"rt{thread} has waited {STUCK_EDGES} edges")

    def note_reread_wait(self, thread):
        """Count edges at which a waiting request covers a marked load with no re-read under way."""
        state = self.threads[thread]
        target = None
        if state.rt_valid and self.reread_enable:
            for offset in range(min(2 if state.rt_two else 1, state.count())):
                entry = state.slots[state.at(offset)]
                if entry.reread_edge is not None and not entry.reread_done:
                    break
                # a held load ahead leaves the pair to the flush that its clear causes
                if entry.store_hits or entry.failed or entry.clear_sent is not None:
                    break
                if entry.writeback is None:
                    continue
                if entry.snooped_mark or entry.marks:
                    target = entry
                    break
        if target is None:
            state.reread_wait = 0
            return
        if self.rrq_ready:
            state.reread_wait += 1
        if state.reread_wait == REREAD_START_EDGES:
            self.report(f"thread {thread}: no re-read request for the marked tag {target.tag:x} "
                        f"while rt{thread} waits")

    def retire(self, thread, count):
        state = self.threads[thread]
        state.wait_start = None
        state.reread_wait = 0
        if count > state.count():
            self.report(f"rt{thread} retires {count} loads with {state.count()} allocated")
            count = state.count()
        for offset in range(count):
            linear = state.at(offset)
            entry = state.slots.pop(linear)
            self.check_retirement(thread, entry)
        state.head = state.at(count)
        state.freed += count

    def check_retirement(self, thread, entry):
        self.checked["retired loads"] += 1
        edge = self.edge_number
        name = f"rt{thread} tag {entry.tag:x}"
        if entry.writeback is None:
            self.report(f"{name} retires without a writeback")
            return
        if entry.writeback.edge > edge - WRITEBACK_MARGIN:
            self.report(f"{name} retires {edge - entry.writeback.edge} edges after its writeback")
        if entry.marked_before(edge - SEARCH_MARGIN):
            self.report(f"{name} retires marked")
        if any(hit <= edge - SEARCH_MARGIN for hit in entry.store_hits):
            self.report(f"{name} retires after a store hit at edge {min(entry.store_hits)}")
        if entry.clear_sent is not None:
            self.report(f"{name} retires after its clear at edge {entry.clear_sent}")
        if entry.failed is not None:
            self.report(f"{name} retires after a failed re-read at edge {entry.failed[1]}")

    # flush and allocation

    def flush(self, thread, pos):
        state = self.threads[thread]
        start = state.linear(pos)
        if state.distance(start) > state.count():
            self.report(f"fl{thread} pos {pos:x} lies outside the live loads")
            return
        freed = state.count() - state.distance(start)
        state.flushed_tags = {tag: edge for tag, edge in state.flushed_tags.items() if edge >= self.edge_number - 1}
        for offset in range(state.distance(start), state.count()):
            entry = state.slots.pop(state.at(offset), None)
            if entry is not None:
                state.flushed_tags[entry.tag] = self.edge_number
                if entry.reread_edge is not None and not entry.reread_done:
                    state.owed += 1
            # A re-read that the flush cancels at or after its read edge counts a corrected error that no request shows
            if (entry is not None and entry.writeback is not None and entry.reread_edge is None
                    and state.rt_valid and entry.ever_marked
                    and ecc_decode(entry.writeback.data, entry.writeback.ecc)[1] == "corrected"):
                self.counter_high[6] += 1
        state.tail = start
        state.gen = (state.gen + 1) % 4
        state.freed += freed

    def allocate(self, thread, fields):
        state = self.threads[thread]
        count = fields["n"]
        if state.count() + count > self.entries_per_thread:
            self.report(f"al{thread} allocates {count} into a queue holding {state.count()}")
            return
        for slot in range(count):
            tag = state.tag_of(state.tail, state.gen)
            given = fields.get(f"tag{slot}")
            if given is not None and given != tag:
                self.report(f"al{thread} tag{slot} is {given:x}, expected {tag:x}")
            state.slots[state.tail] = Entry(tag=tag, alloc_edge=self.edge_number)
            state.tail = (state.tail + 1) % state.span()

    # writeback and searches

    def writeback(self, fields):
        state = self.threads[fields["thread"]]
        _, entry = state.entry_by_tag(fields["tag"])
        if entry is None or entry.alloc_edge == self.edge_number:
            return
        if entry.writeback is not None:
            self.report(f"second writeback for tag {fields['tag']:x}")
            return
        entry.writeback = Writeback(edge=self.edge_number, line=fields["line"], data=fields["data"],
                                    ecc=fields["ecc"], offset=fields["offset"], size=fields["size"],
                                    rob=fields["rob"], snooped=bool(fields.get("snooped", 0)))
        entry.snooped_mark = entry.writeback.snooped
        entry.ever_marked = entry.writeback.snooped

    def store(self, fields):
        if not self.store_check:
            return
        state = self.threads[fields["thread"]]
        start = state.linear(fields["pos"])
        store_wide = bool(fields.get("wide", 0))
        for linear in state.live():
            if state.distance(linear) < state.distance(start):
                continue
            entry = state.slots[linear]
            load = entry.writeback
            if load is None:
                continue
            if load.split:
                hit = True
            elif load.line12 != fields["line"]:
                hit = False
            else:
                hit = load.wide or store_wide or (
                    load.chunk == fields["chunk"] and load.mask & fields["mask"] != 0)
            if hit:
                entry.store_hits.append(self.edge_number)
                self.checked["store hits"] += 1

    def snoop(self, fields):
        if not self.snoop_check:
            return
        for thread, state in enumerate(self.threads):
            if fields.get("local", 0) and thread == fields.get("thread", 0):
                continue
            for linear in state.live():
                entry = state.slots[linear]
                load = entry.writeback
                if load is None:
                    continue
                if load.split or load.line12 == fields["line"]:
                    entry.pending_marks.append(self.edge_number)
                    self.pending_snoops.append((thread, linear, entry, self.edge_number))

    # register port

    def count_event(self, index):
        self.counter_low[index] += 1
        self.counter_high[index] += 1
        self.counter_events[index].append(self.edge_number)

    def register_access(self, fields):
        address = fields["addr"]
        if fields.get("write", 0):
            # the write lands at an edge inside the window, so events just before it may survive
            if address == 0:
                self.ctrl = fields["wdata"] & 0xF
            elif 2 <= address <= 8:
                index = address - 2
                recent = [edge for edge in self.counter_events[index]
                          if edge > self.edge_number - REGISTER_WINDOW]
                self.counter_low[index] = 0
                self.counter_high[index] = len(recent)
            return
        value = fields["rdata"]
        self.checked["register reads"] += 1
        if address == 0:
            allowed = {snapshot[4] for snapshot in self.history} | {self.ctrl}
            if value not in allowed:
                self.report(f"CTRL read {value:x}, expected {self.ctrl:x}")
        elif address == 1:
            occupancy = [state.count() for state in self.threads]
            allowed = {snapshot[3][0] | snapshot[3][1] << 8 for snapshot in self.history}
            allowed.add(occupancy[0] | occupancy[1] << 8)
            if value & 0xFFFF not in allowed:
                self.report(f"STATUS read {value:x}, occupancy expected {occupancy[0]} and {occupancy[1]}")
        elif 2 <= address <= 8:
            index = address - 2
            low = min([snapshot[1][index] for snapshot in self.history] + [self.counter_low[index]])
            high = self.counter_high[index]
            if not low <= value <= high:
                self.report(f"register {address} read {value}, expected {low} to {high}")
        elif value != 0:
            self.report(f"register {address} read {value:x}, expected 0")

# ============================================================================
# wpq_model.py : reference model of the write-pending queue
# ============================================================================

from collections import deque
from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

NUM_HOSTS           = 4
NUM_BANKS           = 4
NUM_MEDIA           = 2
BEAT_BYTES          = 32
LINE_BYTES          = 64
ENTRIES_PER_SOURCE  = 16
FE_INPUT_BEATS      = 6
FE_DRAIN_LINES      = 3
MEDIA_STATION_LINES = 4

# The specification asks for cover of the registered stages and empty flags
# without numbers, so these are the model's own choices.
HOLD_SETTLE_CYCLES  = 4
EMPTY_SETTLE_CYCLES = 4

HALF_MASK = (1 << BEAT_BYTES) - 1


class ProtocolError(Exception):
    pass


def bank_index(addr, hash_sel):
    channel = addr & 1
    if hash_sel:
        low = 0
        for bit in range(1, 32, 2):
            low ^= (addr >> bit) & 1
    else:
        low = (addr >> 1) & 1
    return (channel << 1) | low


def media_port(bank):
    return bank >> 1


# ----------------------------------------------------------------------------
# Transfers
# ----------------------------------------------------------------------------

@dataclass
class Beat:
    src: int
    first: bool
    addr: int
    data: bytes
    be: int
    tag: int = 0
    write_id: int = 0


@dataclass
class Line:
    addr: int
    data: bytes
    mask: int
    bank: int = 0


@dataclass
class Entry:
    valid: bool = False
    line: int = 0
    draining: bool = False
    youngest: bool = False
    successor: int | None = None
    blocked: bool = False
    open: bool = False


@dataclass
class MatchResult:
    kind: str
    entry: int
    hit: int | None = None


# ----------------------------------------------------------------------------
# Bank, cycle by cycle
# ----------------------------------------------------------------------------

class Bank:
    """One bank stepped once per core cycle.

    step() takes the wr_* pins and dr_credit of this cycle and returns the
    registered outputs seen during it. Stage names follow the bank pipeline:
    input register, match, write, pick, drain.
    """

    def __init__(self, index=0, entries_per_source=ENTRIES_PER_SOURCE,
                 drain_credits=FE_DRAIN_LINES, erratum=True, open_set_wins=True):
        self.index = index
        self.slots = entries_per_source
        self.erratum = erratum
        self.open_set_wins = open_set_wins
        size = NUM_HOSTS * entries_per_source
        self.entries = [Entry() for _ in range(size)]
        self.data = [bytearray(LINE_BYTES) for _ in range(size)]
        self.mask = [0] * size
        self.head = [0] * NUM_HOSTS
        self.tail = [0] * NUM_HOSTS
        self.count = [0] * NUM_HOSTS
        self.recorded = [None] * NUM_HOSTS
        self.rr = 0
        self.credits = drain_credits
        self.in_reg = None
        self.write_reg = None
        self.draining = None
        self.drain_reg = None
        self.cr_free = [False] * NUM_HOSTS
        self.cr_merge = [False] * NUM_HOSTS
        self.cycle = 0
        self.trace = []

    # ------------------------------------------------------------------ views

    def entry_index(self, src, slot):
        return src * self.slots + slot

    def empty(self):
        return (not any(e.valid for e in self.entries) and self.in_reg is None
                and self.write_reg is None
                and self.draining is None and self.drain_reg is None)

    # With the ECO a draining entry may still hold the youngest flag beside
    # the write that it refused, and the pending entry is the one matched.
    def youngest_of(self, line):
        found = [i for i, e in enumerate(self.entries)
                 if e.valid and e.youngest and e.line == line]
        pending = [i for i in found if not self.entries[i].draining]
        if len(pending) > 1 or len(found) - len(pending) > 1:
            raise ProtocolError(f"bank {self.index}: line {line:#x} has {len(found)} youngest entries")
        if pending:
            return pending[0]
        return found[0] if found else None

    def log(self, *event):
        self.trace.append((self.cycle,) + event)

    # ------------------------------------------------------------------ stages

    def pick(self):
        if self.credits == 0:
            return None
        for step in range(NUM_HOSTS):
            src = (self.rr + step) % NUM_HOSTS
            if self.count[src] == 0:
                continue
            index = self.entry_index(src, self.head[src])
            e = self.entries[index]
            if e.valid and not e.draining and not e.open and not e.blocked:
                return index
        return None

    def match(self, beat, picked):
        hit = self.youngest_of(beat.addr)
        if hit is not None:
            e = self.entries[hit]
            same_source = hit // self.slots == beat.src
            if same_source and not e.draining:
                if self.erratum or hit != picked:
                    return MatchResult("merge", hit, hit)
                return MatchResult("allocate_refused", self.allocate_index(beat.src), hit)
            if not e.draining:
                return MatchResult("allocate_blocked", self.allocate_index(beat.src), hit)
            return MatchResult("allocate_behind_draining", self.allocate_index(beat.src), hit)
        return MatchResult("allocate", self.allocate_index(beat.src), None)

    def allocate_index(self, src):
        if self.count[src] == self.slots:
            raise ProtocolError(f"bank {self.index}: first beat from source {src} without an entry credit")
        return self.entry_index(src, self.tail[src])

    # ------------------------------------------------------------------ cycle

    def step(self, wr=None, dr_credit=False):
        outputs = (self.drain_reg, list(self.cr_free), list(self.cr_merge))
        next_cr_free = [False] * NUM_HOSTS
        next_cr_merge = [False] * NUM_HOSTS
        next_drain_reg = None

        # drain stage, second cycle of a picked entry
        freed = None
        unblock = None
        if self.draining is not None:
            index, rdata, rmask = self.draining
            e = self.entries[index]
            next_drain_reg = Line(e.line, rdata, rmask, self.index)
            freed = index
            unblock = e.successor

        # pick from registered state, read issued at this edge
        picked = self.pick()
        next_draining = None
        if picked is not None:
            next_draining = (picked, bytes(self.data[picked]), self.mask[picked])

        # match stage, straight from the input register
        beat = self.in_reg
        result = None
        write = None
        if beat is not None and beat.first:
            result = self.match(beat, picked)
            write = (result.entry, 0, beat.data, beat.be, result.kind != "merge", False, beat.write_id)
        elif beat is not None:
            target = self.recorded[beat.src]
            if target is None:
                raise ProtocolError(f"bank {self.index}: second beat from source {beat.src} without a first")
            write = (target, 1, beat.data, beat.be, False, True, beat.write_id)

        # macro write from the write stage register
        clear_open = None
        if self.write_reg is not None:
            index, half, data, be, allocate, last, write_id = self.write_reg
            base = half * BEAT_BYTES
            for byte in range(BEAT_BYTES):
                if (be >> byte) & 1:
                    self.data[index][base + byte] = data[byte]
            if allocate:
                self.mask[index] = be << base
            else:
                self.mask[index] |= be << base
            self.log("write", index, half, write_id)
            if last:
                clear_open = index
                self.entries[index].open = False

        # table update at the edge
        if freed is not None:
            src = freed // self.slots
            self.entries[freed] = Entry()
            self.head[src] = (self.head[src] + 1) % self.slots
            self.count[src] -= 1
            next_cr_free[src] = True
            self.log("free", freed)
            if unblock is not None:
                self.entries[unblock].blocked = False

        if picked is not None:
            self.entries[picked].draining = True
            self.credits -= 1
            self.rr = (picked // self.slots + 1) % NUM_HOSTS
            self.log("pick", picked)

        # A merge's set of the open flag wins over a second beat's clear
        # at the same edge, so the clear is applied first.
        if result is not None:
            src = beat.src
            self.recorded[src] = result.entry
            if result.kind == "merge":
                if self.open_set_wins or result.entry != clear_open:
                    self.entries[result.entry].open = True
                next_cr_merge[src] = True
                self.log("merge", result.entry, beat.write_id, result.entry == picked)
            else:
                new = self.entries[result.entry]
                new.valid = True
                new.line = beat.addr
                new.draining = False
                new.youngest = True
                new.successor = None
                new.blocked = result.kind == "allocate_blocked"
                new.open = True
                self.tail[src] = (self.tail[src] + 1) % self.slots
                self.count[src] += 1
                # A refused write follows the picked entry in its own
                # source's order. The picked entry gets no successor and
                # keeps the youngest flag until it is freed.
                if result.hit is not None and result.kind != "allocate_refused":
                    old = self.entries[result.hit]
                    old.youngest = False
                    if result.kind == "allocate_blocked":
                        old.successor = result.entry
                self.log(result.kind, result.entry, beat.write_id, result.hit)

        if dr_credit:
            self.credits += 1

        # pipeline registers
        self.write_reg = write
        self.in_reg = wr
        self.draining = next_draining
        self.drain_reg = next_drain_reg
        self.cr_free = next_cr_free
        self.cr_merge = next_cr_merge
        self.cycle += 1
        return outputs


# ----------------------------------------------------------------------------
# Whole queue: host ports, front end, banks, media ports
# ----------------------------------------------------------------------------

@dataclass
class HostLine:
    addr: int
    data: bytes
    be: int
    tag: int
    write_id: int
    start: int = 0
    pause: int = 0
    sent_first_at: int | None = None


@dataclass
class MediaWrite:
    cycle: int
    port: int
    addr: int
    data: bytes
    mask: int


@dataclass
class Timed:
    visible: int
    item: object


class Queue:
    """The queue with a cycle-level bank and timed stages around it.

    Each stage outside the bank is one register, so an item loaded in cycle
    c is seen by the next stage in cycle c + 1, which gives the latency
    table's 13 cycles from a first beat to the media handshake.
    """

    def __init__(self, erratum=True, entries_per_source=ENTRIES_PER_SOURCE,
                 hash_sel=0, open_set_wins=True):
        self.cycle = 0
        self.banks = [Bank(b, entries_per_source, FE_DRAIN_LINES, erratum, open_set_wins)
                      for b in range(NUM_BANKS)]
        self.hash_sel = hash_sel
        self.src_en = [True] * NUM_HOSTS
        self.next_id = 1

        # hosts and host stations
        self.pending = [deque() for _ in range(NUM_HOSTS)]
        self.beat_count = [0] * NUM_HOSTS
        self.ready = [True] * NUM_HOSTS
        self.station = [deque() for _ in range(NUM_HOSTS)]
        self.completions = []
        self.cpl_pipe = deque()

        # front end
        self.input_buffer = [deque() for _ in range(NUM_HOSTS)]
        self.entry_credits = [[entries_per_source] * NUM_HOSTS for _ in range(NUM_BANKS)]
        self.credit_pipe = deque()
        self.crossbar = [None] * NUM_BANKS
        self.crossbar_rr = [0] * NUM_BANKS
        self.second_to = [None] * NUM_HOSTS
        self.drain_buffer = [deque() for _ in range(NUM_BANKS)]
        self.dr_credit = [deque() for _ in range(NUM_BANKS)]
        self.merge_rr = [0] * NUM_MEDIA
        self.merge_out = [None] * NUM_MEDIA
        self.station_credits = [MEDIA_STATION_LINES] * NUM_MEDIA

        # media stations
        self.media_buffer = [deque() for _ in range(NUM_MEDIA)]
        self.media_out = [None] * NUM_MEDIA
        self.media_ready = [True] * NUM_MEDIA
        self.media_writes = []

        # hold-off, one request per cause
        self.flush_req = False
        self.flush_req_reg = False
        self.causes = {"sideband": False, "apb_flush": False, "hash": False}
        self.hash_request = None
        self.hold_cycles = 0
        self.empty_cycles = 0
        self.flush_done = False
        self.apb_flush_done = 0
        self.hash_changes = []

    # ------------------------------------------------------------------ host side

    def write(self, port, addr, data=None, be=(1 << LINE_BYTES) - 1, tag=0, start=0, pause=0):
        if data is None:
            data = bytes([self.next_id & 0xFF]) * LINE_BYTES
        line = HostLine(addr, bytes(data), be, tag, self.next_id, start, pause)
        self.next_id += 1
        self.pending[port].append(line)
        return line.write_id

    def apb_flush(self):
        self.causes["apb_flush"] = True

    def apb_hash(self, value):
        if value == self.hash_sel and not self.causes["hash"]:
            return
        self.hash_request = value
        self.causes["hash"] = True

    def hold(self):
        return any(self.causes.values())

    # ------------------------------------------------------------------ empty

    def resident(self):
        if not all(bank.empty() for bank in self.banks):
            return True
        if any(self.crossbar) or any(self.merge_out) or any(self.media_out):
            return True
        if any(self.drain_buffer) or any(self.media_buffer):
            return True
        if any(self.second_to[p] is not None for p in range(NUM_HOSTS)):
            return True
        for port in range(NUM_HOSTS):
            beats = [t.item for t in list(self.station[port]) + list(self.input_buffer[port])]
            if len(beats) > 1 or (beats and not beats[0].first):
                return True
        return False

    # ------------------------------------------------------------------ cycle

    def step(self):
        now = self.cycle

        # media stations, output register loads from the live ready
        for m in range(NUM_MEDIA):
            if self.media_out[m] is None and self.media_buffer[m] and self.media_buffer[m][0].visible <= now:
                self.media_out[m] = self.media_buffer[m].popleft().item
            out = self.media_out[m]
            if out is not None and self.media_ready[m]:
                self.media_writes.append(MediaWrite(now, m, out.addr, out.data, out.mask))
                self.media_out[m] = None
                self.station_credits[m] += 1

        # front end merge, one line a cycle per media port
        for m in range(NUM_MEDIA):
            if self.merge_out[m] is not None and self.merge_out[m].visible <= now:
                self.media_buffer[m].append(Timed(now + 1, self.merge_out[m].item))
                self.merge_out[m] = None
            if self.station_credits[m] == 0:
                continue
            for step in range(2):
                bank = 2 * m + (self.merge_rr[m] + step) % 2
                buffer = self.drain_buffer[bank]
                if buffer and buffer[0].visible <= now:
                    self.merge_out[m] = Timed(now + 1, buffer.popleft().item)
                    self.station_credits[m] -= 1
                    self.dr_credit[bank].append(now + 2)
                    self.merge_rr[m] = (bank - 2 * m + 1) % 2
                    break

        # banks
        for b, bank in enumerate(self.banks):
            wr = None
            if self.crossbar[b] is not None and self.crossbar[b].visible <= now:
                wr = self.crossbar[b].item
                self.crossbar[b] = None
            credit = bool(self.dr_credit[b]) and self.dr_credit[b][0] <= now
            if credit:
                self.dr_credit[b].popleft()
            drained, cr_free, cr_merge = bank.step(wr, credit)
            if drained is not None:
                if len(self.drain_buffer[b]) >= FE_DRAIN_LINES:
                    raise ProtocolError(f"drain buffer {b} overflow")
                self.drain_buffer[b].append(Timed(now + 1, drained))
            for s in range(NUM_HOSTS):
                for returned in (cr_free[s], cr_merge[s]):
                    if returned:
                        self.credit_pipe.append((now + 1, b, s))

        # entry credits back at the front end
        while self.credit_pipe and self.credit_pipe[0][0] <= now:
            _, b, s = self.credit_pipe.popleft()
            self.entry_credits[b][s] += 1

        # crossbar, per bank round robin over the ports whose head targets it
        for b in range(NUM_BANKS):
            if self.crossbar[b] is not None:
                continue
            for step in range(NUM_HOSTS):
                port = (self.crossbar_rr[b] + step) % NUM_HOSTS
                buffer = self.input_buffer[port]
                if not buffer or buffer[0].visible > now:
                    continue
                beat = buffer[0].item
                if beat.first:
                    if len(buffer) < 2 or buffer[1].visible > now:
                        continue
                    if bank_index(beat.addr, self.hash_sel) != b or self.entry_credits[b][port] == 0:
                        continue
                    self.entry_credits[b][port] -= 1
                    self.second_to[port] = b
                    self.cpl_pipe.append((now + 2, port, beat.tag, beat.write_id))
                elif self.second_to[port] != b:
                    continue
                else:
                    self.second_to[port] = None
                buffer.popleft()
                self.crossbar[b] = Timed(now + 1, beat)
                self.crossbar_rr[b] = (port + 1) % NUM_HOSTS
                break

        # completions
        while self.cpl_pipe and self.cpl_pipe[0][0] <= now:
            _, port, tag, write_id = self.cpl_pipe.popleft()
            self.completions.append((now, port, tag, write_id))

        # host stations into the front-end input buffers
        for port in range(NUM_HOSTS):
            while self.station[port] and self.station[port][0].visible <= now:
                self.input_buffer[port].append(Timed(now + 1, self.station[port].popleft().item))

        # host handshakes with the registered ready
        for port in range(NUM_HOSTS):
            if not self.pending[port] or not self.ready[port]:
                continue
            line = self.pending[port][0]
            first = self.beat_count[port] == 0
            if first and now < line.start:
                continue
            if not first and now < line.sent_first_at + 1 + line.pause:
                continue
            half = 0 if first else 1
            beat = Beat(port, first, line.addr,
                        line.data[half * BEAT_BYTES:(half + 1) * BEAT_BYTES],
                        (line.be >> (half * BEAT_BYTES)) & HALF_MASK, line.tag, line.write_id)
            self.station[port].append(Timed(now + 1, beat))
            if first:
                line.sent_first_at = now
                self.beat_count[port] = 1
            else:
                self.beat_count[port] = 0
                self.pending[port].popleft()

        # hold-off and flush completion
        self.step_holdoff(now)

        # registered ready for the next cycle
        for port in range(NUM_HOSTS):
            held = len(self.station[port]) + len(self.input_buffer[port])
            at_boundary = self.beat_count[port] == 0
            enabled = self.src_en[port] or not at_boundary
            self.ready[port] = not self.hold() and enabled and held + 2 <= FE_INPUT_BEATS

        self.cycle += 1

    def step_holdoff(self, now):
        self.causes["sideband"] = self.flush_req_reg
        self.flush_req_reg = self.flush_req

        self.hold_cycles = self.hold_cycles + 1 if self.hold() else 0
        self.empty_cycles = 0 if self.resident() else self.empty_cycles + 1
        settled = self.hold_cycles >= HOLD_SETTLE_CYCLES and self.empty_cycles >= EMPTY_SETTLE_CYCLES

        self.flush_done = self.causes["sideband"] and settled
        if self.causes["apb_flush"] and settled:
            self.causes["apb_flush"] = False
            self.apb_flush_done += 1
        if self.causes["hash"] and settled and not self.flush_req_reg:
            self.hash_sel = self.hash_request
            self.hash_changes.append((now, self.hash_request))
            self.causes["hash"] = False

    # ------------------------------------------------------------------ running

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def run_until_idle(self, limit=2000):
        for _ in range(limit):
            self.step()
            if not any(self.pending) and not self.resident() and not any(
                    self.station) and not self.cpl_pipe and not any(self.input_buffer):
                return
        raise ProtocolError("queue did not drain")

    def media_for(self, addr):
        return [w for w in self.media_writes if w.addr == addr]

    def memory(self):
        image = {}
        for w in self.media_writes:
            line = image.setdefault(w.addr, [None] * LINE_BYTES)
            for byte in range(LINE_BYTES):
                if (w.mask >> byte) & 1:
                    line[byte] = w.data[byte]
        return image

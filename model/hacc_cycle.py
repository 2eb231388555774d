# ==================================================================
#  hacc_cycle.py  Cycle model of the crossbar and bank path
# ==================================================================

import random
from collections import deque

LINKS           = 4
BANKS           = 16
LANE_FIFO_DEPTH = 12
READY_FREE      = 8
QUEUE_DEPTH     = 4
TAKES_PER_DIV2  = 2
TAKE_AGE        = 1
TAKE_STOP       = 16
LANE_DELAY      = 6
RMW_DELAY       = 2
WAKE_CYCLES     = 2

# slots and readout
RING_ENTRIES    = 8
CLOSE_DELAY     = 40
SLOT_PAIRS      = 128
MARKER_STAND    = 2
READ_STEAL      = 2
READ_FREE       = 5
SLOT_HITS       = 260

FREE, OPEN, CLOSING, CLOSED, READING = range(5)


class Bank:

    def __init__(self):
        self.queue = deque()
        self.pending = []
        self.last_winner = LINKS - 1


class CycleModel:
    """Edge-based model on clk_core. A word accepted in cycle n is at its
    FIFO head in cycle n+6, in the arbitration register at edge n+7 and
    in the bank queue at edge n+8. A clk_div2 cycle merges the queue
    entries written up to its first edge into the pending entries at its
    second edge. The oldest pending entry is read in the next clk_div2
    cycle and written in the one after. Forwarding is assumed, so
    back-to-back commits to one word never stall.

    With slots on, every link sends a marker after SLOT_HITS hits and the
    ring, the close delay and the readout run as in the block. A marker
    stands MARKER_STAND cycles in the link register before it can be
    taken, at most one is taken in two cycles, and a link that would pass
    the slowest one by two markers or find its ring entries taken is held.
    The readout issues a bank pair at every clk_core edge between clk_div2
    edges and costs each bank one commit in eight."""

    def __init__(self, pending_entries, channels=None, readout=False, seed=1, phase=0, take_age=TAKE_AGE):
        self.pending_entries = pending_entries
        self.take_age = take_age
        self.channels = channels
        self.readout = readout
        self.phase = phase
        self.random = random.Random(seed)

        # ring, links and readout
        self.ring = [[OPEN, entry] if entry < 3 else [FREE, None] for entry in range(RING_ENTRIES)]
        self.positions = [0] * LINKS
        self.delivered = [0] * LINKS
        self.held = [None] * LINKS
        self.verdicts = [False] * LINKS
        self.took_last = False
        self.next_close = 0
        self.closing = deque()
        self.closed = deque()
        self.reading = None
        self.pair = 0
        self.steals = {}
        self.frees = deque()
        self.beats = 0
        self.slots_closed = 0
        self.split_cycles = 0

        self.banks = [Bank() for _ in range(BANKS)]
        self.pipes = [deque() for _ in range(LINKS)]
        self.fifos = [deque() for _ in range(LINKS)]
        self.ready = [True] * LINKS
        self.arbitrated = [None] * BANKS
        self.cycle = 0

        self.accepted = 0
        self.committed = 0
        self.written = {}

    # hits are (id, word address, bank, count lane)

    def _hit(self, ident, channel, slot=0):
        return ident, (slot & 7) << 4 | channel >> 6, channel >> 2 & 0xF, channel & 3

    def _is_div2_edge(self, edge):
        return (edge + self.phase) % 2 == 0

    def _stolen(self, bank, edge):
        return bank in self.steals.get(edge, ())

    @staticmethod
    def _is_marker(word):
        return len(word) == 2

    def _entry_ok(self, slot):
        state, carried = self.ring[slot % RING_ENTRIES]
        return state == FREE or (state in (OPEN, CLOSING) and carried == slot)

    def _verdict(self, lane):
        """Registered marker verdict: its ring entries are free or its own,
        and the link does not pass the slowest one."""
        if self.held[lane] is None:
            return False
        slot = self.held[lane][0][1]
        if self.positions[lane] > min(self.positions):
            return False
        return all(self._entry_ok(slot + step) for step in range(3))

    def _take_marker(self, n):
        self.split_cycles += min(self.positions) != max(self.positions)
        usable = [lane for lane in range(LINKS) if self.held[lane] is not None and self.verdicts[lane]
                  and n >= self.held[lane][1] + MARKER_STAND and not self.took_last]
        self.verdicts = [self._verdict(lane) for lane in range(LINKS)]
        self.took_last = bool(usable)
        if not usable:
            return
        lane = usable[0]
        marker = self.held[lane][0]
        slot = marker[1]
        self.positions[lane] = slot
        for step in range(3):
            entry = self.ring[(slot + step) % RING_ENTRIES]
            if entry[0] == FREE:
                entry[:] = [OPEN, slot + step]
        self.pipes[lane].append((n + LANE_DELAY - 1, marker))
        self.held[lane] = None

    def _slot_edge(self, n, edge):
        # close event: every link has delivered the marker of the next slot
        entry = self.ring[self.next_close % RING_ENTRIES]
        if entry == [OPEN, self.next_close] and min(self.delivered) > self.next_close:
            entry[0] = CLOSING
            self.closing.append((n + CLOSE_DELAY, self.next_close))
            self.next_close += 1
        if self.closing and self.closing[0][0] <= n:
            _, slot = self.closing.popleft()
            self.ring[slot % RING_ENTRIES][0] = CLOSED
            self.closed.append((n + 1, slot))
            self.slots_closed += 1
        if self.frees and self.frees[0][0] <= edge:
            _, slot = self.frees.popleft()
            self.ring[slot % RING_ENTRIES] = [FREE, None]

        # readout issue between clk_div2 edges
        if self._is_div2_edge(edge):
            return
        if self.reading is None and self.closed and self.closed[0][0] <= n:
            _, self.reading = self.closed.popleft()
            self.ring[self.reading % RING_ENTRIES][0] = READING
            self.pair = 0
        if self.reading is None:
            return
        first = 2 * (self.pair % 8)
        self.steals.setdefault(edge + 1 + READ_STEAL, set()).update((first, first + 1))
        self.steals.pop(edge - 1, None)
        self.beats += 2
        self.pair += 1
        if self.pair == SLOT_PAIRS:
            self.frees.append((edge + READ_FREE, self.reading))
            self.reading = None

    def step(self, offers):
        n = self.cycle
        edge = n + 1
        consumed = [False] * LINKS

        # marker take from the link register
        self._take_marker(n)

        # link accept; a marker stays in the link register until taken
        for lane in range(LINKS):
            if self.ready[lane] and self.held[lane] is None and offers[lane] is not None:
                consumed[lane] = True
                if self._is_marker(offers[lane]):
                    self.held[lane] = (offers[lane], n)
                else:
                    self.pipes[lane].append((n + LANE_DELAY, offers[lane]))
                    self.accepted += 1

        # fifo heads, bypassed when empty
        arriving = [None] * LINKS
        heads = [None] * LINKS
        for lane in range(LINKS):
            pipe = self.pipes[lane]
            if pipe and pipe[0][0] == n:
                arriving[lane] = pipe.popleft()[1]
            heads[lane] = self.fifos[lane][0] if self.fifos[lane] else arriving[lane]

        # markers leave their heads without a bank
        taken = [False] * LINKS
        for lane in range(LINKS):
            if heads[lane] is not None and self._is_marker(heads[lane]):
                self.delivered[lane] = heads[lane][1]
                taken[lane] = True
                heads[lane] = None

        # crossbar arbitration and merge
        arbitrated = [None] * BANKS
        for bank_index, bank in enumerate(self.banks):
            contenders = [lane for lane in range(LINKS) if heads[lane] is not None and heads[lane][2] == bank_index]
            if not contenders:
                continue
            # Room is judged before this edge's take, so an entry in the
            # arbitration register always finds a queue slot.
            if len(bank.queue) + (self.arbitrated[bank_index] is not None) >= QUEUE_DEPTH:
                continue
            winner = min(contenders, key=lambda lane: (lane - bank.last_winner - 1) % LINKS)
            address = heads[winner][1]
            increments = [0, 0, 0, 0]
            idents = []
            for lane in contenders:
                if heads[lane][1] == address:
                    increments[heads[lane][3]] += 1
                    idents.append(heads[lane][0])
                    taken[lane] = True
            bank.last_winner = winner
            arbitrated[bank_index] = [address, increments, idents]

        # fifo update
        for lane in range(LINKS):
            fifo = self.fifos[lane]
            if taken[lane]:
                if fifo:
                    fifo.popleft()
                    if arriving[lane] is not None:
                        fifo.append(arriving[lane])
            elif arriving[lane] is not None:
                fifo.append(arriving[lane])
            assert len(fifo) <= LANE_FIFO_DEPTH, "lane fifo overflow"

        # registered credit, seven words in flight and one more
        for lane in range(LINKS):
            self.ready[lane] = LANE_FIFO_DEPTH - len(self.fifos[lane]) >= READY_FREE

        # close, ring and readout
        if self.readout:
            self._slot_edge(n, edge)

        # bank take and commit
        if self._is_div2_edge(edge):
            for bank_index, bank in enumerate(self.banks):
                self._bank_edge(bank, bank_index, edge)

        # queue write
        for bank_index, entry in enumerate(self.arbitrated):
            if entry is not None:
                self.banks[bank_index].queue.append([edge] + entry)
                assert len(self.banks[bank_index].queue) <= QUEUE_DEPTH, "bank queue overflow"
        self.arbitrated = arbitrated

        self.cycle = edge
        return consumed

    def _bank_edge(self, bank, bank_index, edge):
        # The committed entry is free again for a take at the same edge.
        if bank.pending and not self._stolen(bank_index, edge):
            address, increments, idents = bank.pending.pop(0)
            assert self.ring[address >> 4][0] not in (CLOSED, READING), "commit to a closed slot"
            self.committed += sum(increments)
            for ident in idents:
                self.written[ident] = edge + RMW_DELAY

        # A head is taken only when a free entry is sure to hold it,
        # whatever its word, so the take needs no address compare. A
        # second head of the first one's word needs no entry of its own.
        # Takes stop while any pending count has reached TAKE_STOP.
        free = self.pending_entries - len(bank.pending)
        if any(count >= TAKE_STOP for entry in bank.pending for count in entry[1]):
            return
        previous = None
        for _ in range(TAKES_PER_DIV2):
            if not bank.queue or bank.queue[0][0] > edge - self.take_age:
                break
            _, address, increments, idents = bank.queue[0]
            need = 0 if address == previous else 1
            if free < need:
                break
            free -= need
            previous = address
            match = next((entry for entry in bank.pending if entry[0] == address), None)
            if match is not None:
                match[1] = [old + new for old, new in zip(match[1], increments)]
                match[2].extend(idents)
            else:
                bank.pending.append([address, list(increments), list(idents)])
            bank.queue.popleft()

    def outstanding(self):
        count = sum(not self._is_marker(word) for pipe in self.pipes for _, word in pipe)
        count += sum(not self._is_marker(word) for fifo in self.fifos for word in fifo)
        for bank_index, bank in enumerate(self.banks):
            count += sum(sum(entry[2]) for entry in bank.queue)
            count += sum(sum(entry[1]) for entry in bank.pending)
            if self.arbitrated[bank_index] is not None:
                count += sum(self.arbitrated[bank_index][1])
        return count

    # workloads

    def _channel(self):
        if self.channels and self.random.random() < 0.4:
            return self.random.choice(self.channels)
        return self.random.randrange(1024)

    def throughput(self, warmup=2000, cycles=50000):
        """Sustained hits a clk_core cycle with a hit offered on every link."""
        assert not self.readout, "the readout needs the slots of slot_throughput"
        ident = 0
        for index in range(warmup + cycles):
            if index == warmup:
                start = self.accepted
            offers = []
            for _ in range(LINKS):
                offers.append(self._hit(ident, self._channel()))
                ident += 1
            self.step(offers)
        assert self.committed + self.outstanding() == self.accepted, "hit lost in bank path"
        return (self.accepted - start) / cycles

    def slot_throughput(self, warmup=3000, cycles=15000, slot_hits=SLOT_HITS):
        """Sustained hits a clk_core cycle with every link on its own slots,
        a marker after every slot_hits hits, slots closing and the readout
        running. The ring starts as after start markers for slot 0, and a
        later call continues the same scan, so the peak can be changed
        between calls."""
        assert self.readout, "slots need the readout"
        if not hasattr(self, "rounds"):
            self.rounds = [1] * LINKS
            self.counts = [0] * LINKS
            self.offers = [None] * LINKS
            self.ident = 0
        for index in range(warmup + cycles):
            if index == warmup:
                start = self.accepted
                beats = self.beats
            for lane in range(LINKS):
                if self.offers[lane] is not None:
                    continue
                if self.counts[lane] == slot_hits:
                    self.offers[lane] = (-1, self.rounds[lane])
                    self.rounds[lane] += 1
                    self.counts[lane] = 0
                else:
                    self.offers[lane] = self._hit(self.ident, self._channel(), self.rounds[lane])
                    self.counts[lane] += 1
                    self.ident += 1
            consumed = self.step(self.offers)
            for lane in range(LINKS):
                if consumed[lane]:
                    self.offers[lane] = None
        assert self.committed + self.outstanding() == self.accepted, "hit lost in bank path"
        self.readout_share = (self.beats - beats) / cycles
        return (self.accepted - start) / cycles


def latency(pending_entries, from_idle=False, take_age=TAKE_AGE):
    """Cycles from the first offer to the bank word write, over both
    clk_div2 phases."""
    results = []
    for phase in (0, 1):
        model = CycleModel(pending_entries, phase=phase, take_age=take_age)
        hit = model._hit(0, 5)
        for index in range(40):
            if from_idle and index < WAKE_CYCLES:
                model.ready = [False] * LINKS
            model.step([hit if model.accepted == 0 else None, None, None, None])
        results.append(model.written[0])
    return min(results), max(results)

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
    back-to-back commits to one word never stall."""

    def __init__(self, pending_entries, channels=None, readout=False, seed=1, phase=0, take_age=TAKE_AGE):
        self.pending_entries = pending_entries
        self.take_age = take_age
        self.channels = channels
        self.readout = readout
        self.phase = phase
        self.random = random.Random(seed)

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
        return self.readout and (edge // 2) % 8 == bank // 2

    def step(self, offers):
        n = self.cycle
        edge = n + 1

        # link accept
        for lane in range(LINKS):
            if self.ready[lane] and offers[lane] is not None:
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

        # crossbar arbitration and merge
        taken = [False] * LINKS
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

    def _bank_edge(self, bank, bank_index, edge):
        # The committed entry is free again for a take at the same edge.
        if bank.pending and not self._stolen(bank_index, edge):
            _, increments, idents = bank.pending.pop(0)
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
        count = sum(len(pipe) + len(fifo) for pipe, fifo in zip(self.pipes, self.fifos))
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

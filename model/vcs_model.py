from collections import deque

STAMP_MASK = 0xFFFF
HALF_RANGE = 0x8000
SLOT_STEP = 16
CLAMP = 16383
SWEEP_AGE = 1 << 14
GATE_IDLE_SLOTS = 4


def earlier(a, b):
    return ((a - b) & STAMP_MASK) >= HALF_RANGE


def later_of(a, b):
    return b if earlier(a, b) else a


def earlier_of(a, b):
    return a if earlier(a, b) else b


def stored_increment(value):
    if value == 0:
        return 0
    return min(max(value, 16), CLAMP)


class VcsModel:
    def __init__(self, depth=128, buffers=2048, clamp_only=False, clock_gate=False):
        self.depth = depth
        self.buffers = buffers
        self.clamp_only = clamp_only
        self.clock_gate = clock_gate

        # core state after initialization
        self.now = 0
        self.increment = [0] * depth
        self.last = [0] * depth
        self.queue = [deque() for _ in range(depth)]
        self.queued = 0
        self.sorter = []
        self.sequence = 0

        # work carried into the next slot
        self.pending_stamp = None
        self.sweep_pointer = 0
        self.sweep_write = None
        self.active_slots = 0
        self.idle_slots = 0

        # counters
        self.slots = 0
        self.gated_slots = 0
        self.departures = 0
        self.accepted = 0
        self.drops = 0
        self.drop_reasons = {"disabled": 0, "range": 0, "full": 0}
        self.sweep_rewrites = 0

    # SPI SIDE
    def set_increment(self, conn, value):
        if conn >= self.depth:
            return False
        self.increment[conn] = stored_increment(value)
        return True

    # A rate word with an error that the code detects but cannot correct reads as 16,383 until it is written again, and
    # still takes arrivals. Three flips that alias to one flipped bit are miscorrected and read as another value.
    def rate_word_error(self, conn, misread=None):
        self.increment[conn] = CLAMP if misread is None else misread

    def queue_length(self, conn):
        if conn >= self.depth:
            return 0
        return len(self.queue[conn])

    def live_stamps(self):
        return [stamp for stamp, _, _ in self.sorter]

    def offset(self, stamp):
        difference = (stamp - self.now) & STAMP_MASK
        return difference - 0x10000 if difference >= HALF_RANGE else difference

    def live_spread(self):
        offsets = [self.offset(stamp) for stamp in self.live_stamps()]
        if not offsets:
            return 0
        return max(offsets) - min(offsets)

    # SORTER
    def insert(self, stamp, conn):
        position = len(self.sorter)
        for index, (entry_stamp, _, _) in enumerate(self.sorter):
            if earlier(stamp, entry_stamp):
                position = index
                break
        self.sorter.insert(position, (stamp, self.sequence, conn))
        self.sequence += 1

    def stamp(self, base, increment):
        ahead = (later_of(self.now, base) + increment) & STAMP_MASK
        return earlier_of(ahead, (self.now + CLAMP) & STAMP_MASK)

    # SLOT
    def step(self, arrival=None, room=True):
        self.slots += 1

        if self.gated(arrival):
            self.gated_slots += 1
            return None
        self.active_slots += 1

        # departure and now
        departed = None
        head_stamp = None
        if self.sorter and room:
            head_stamp, _, conn = self.sorter.pop(0)
            desc = self.queue[conn].popleft()
            self.queued -= 1
            self.departures += 1
            departed = (conn, desc)
            if self.clamp_only:
                self.now = (self.now + SLOT_STEP) & STAMP_MASK
            else:
                self.now = head_stamp
        elif not self.sorter or self.clamp_only:
            self.now = (self.now + SLOT_STEP) & STAMP_MASK

        # stamp of the previous slot's arrival
        if self.pending_stamp is not None:
            conn, last, increment = self.pending_stamp
            self.pending_stamp = None

            # An empty connection's last stamp is at or behind now, and may be too old to compare with it.
            if not self.clamp_only:
                last = self.now
            stamp = self.stamp(last, increment)
            self.last[conn] = stamp
            self.insert(stamp, conn)

        # re-stamp of the departing connection
        if departed is not None:
            conn = departed[0]
            if self.queue[conn]:
                increment = self.increment[conn] or CLAMP
                stamp = self.stamp(head_stamp, increment)
                self.last[conn] = stamp
                self.insert(stamp, conn)
            else:
                self.last[conn] = head_stamp

        # arrival
        arrived = None
        if arrival is not None:
            conn, desc = arrival
            if conn >= self.depth:
                self.drop("range")
            elif self.increment[conn] == 0:
                self.drop("disabled")
            elif self.queued >= self.buffers:
                self.drop("full")
            else:
                if not self.queue[conn]:
                    self.pending_stamp = (conn, self.last[conn], self.increment[conn])
                self.queue[conn].append(desc)
                self.queued += 1
                self.accepted += 1
                arrived = conn

        # Only the first form of the plan rewrites stale last stamps. The sweep now only scrubs, which has no
        # effect at slot level.
        if self.clamp_only:
            self.sweep(departed, arrived)
        return departed

    def drop(self, reason):
        self.drops += 1
        self.drop_reasons[reason] += 1

    # SWEEP
    def sweep(self, departed, arrived):
        if self.sweep_write is not None:
            conn, value = self.sweep_write
            self.sweep_write = None

            # An arrival in this slot has already read the old stamp and will write its own state later.
            if arrived != conn and not self.queue[conn]:
                self.last[conn] = value
                self.sweep_rewrites += 1

        if self.active_slots % 2:
            return
        conn = self.sweep_pointer
        self.sweep_pointer = (conn + 1) % self.depth
        touched = conn == arrived or (departed is not None and conn == departed[0])
        if touched or self.queue[conn]:
            return
        if (self.now - self.last[conn]) & STAMP_MASK >= SWEEP_AGE:
            self.sweep_write = (conn, self.now)

    # CLOCK GATE
    def gated(self, arrival):
        if not self.clock_gate:
            return False
        busy = arrival is not None or self.sorter or self.pending_stamp is not None
        busy = busy or self.sweep_write is not None
        if busy:
            self.idle_slots = 0
            return False
        self.idle_slots += 1
        return self.idle_slots > GATE_IDLE_SLOTS

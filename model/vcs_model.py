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


# SPI REGISTERS
ID_ADDRESS = 0x00
CTRL_ADDRESS = 0x01
STATUS_ADDRESS = 0x02
IRQ_STATUS_ADDRESS = 0x03
IRQ_ENABLE_ADDRESS = 0x04
SEC_COUNT_ADDRESS = 0x05
DED_COUNT_ADDRESS = 0x06
DROP_COUNT_ADDRESS = 0x07
DEPTH_ADDRESS = 0x08
INJECT_ADDRESS = 0x09
REVISION_ADDRESS = 0x0A
ADDRESSES = 0x80
ID_VALUE = 0x5643
WORD_MASK = 0xFFFF
COUNT_MAX = 0xFFFF

DOUBLE_ERROR = 1 << 0
HALT = 1 << 1
DROP = 1 << 2

# These registers follow core state that the register model does not keep, so an access to one raises.
UNMODELLED = {STATUS_ADDRESS: "STATUS", SEC_COUNT_ADDRESS: "SEC_COUNT", DED_COUNT_ADDRESS: "DED_COUNT",
              INJECT_ADDRESS: "ERR_INJECT"}


class SpiRegisters:
    def __init__(self, revision=0, depth=128):
        if revision not in (0, 1):
            raise ValueError(f"revision {revision} is not defined")
        self.revision = revision
        self.depth = depth
        self.irq_bits = DOUBLE_ERROR | HALT | (DROP if revision else 0)
        self.reset()

    # rst_n
    def reset(self):
        self.irq_status = 0
        self.irq_enable = DOUBLE_ERROR | HALT
        self.drop_count = 0
        self.irq = False

    def check(self, address):
        if not 0 <= address < ADDRESSES:
            raise ValueError(f"register address {address:#x} is out of space 0")
        if address in UNMODELLED:
            raise ValueError(f"{UNMODELLED[address]} is not modelled")

    def value(self, address):
        self.check(address)
        values = {
            ID_ADDRESS: ID_VALUE,
            IRQ_STATUS_ADDRESS: self.irq_status,
            IRQ_ENABLE_ADDRESS: self.irq_enable,
            DROP_COUNT_ADDRESS: self.drop_count,
            DEPTH_ADDRESS: self.depth,
        }
        if self.revision:
            values[REVISION_ADDRESS] = self.revision
        return values.get(address, 0)

    # CORE CYCLE
    # The attributes hold the registers and irq as seen during the cycle being called. A read returns them before
    # this cycle's events and write take effect, because the port loads its read data at the same clock edge.
    # The events are the queue manager's registered pulses (drop_event for a discard), one cycle after its decision.
    def cycle(self, read=None, write=None, discard=False, double_error=False, halt=False):
        if read is not None and write is not None:
            raise ValueError("the port accepts one register access per cycle")
        data = None if read is None else self.value(read)

        address, wdata = (None, 0) if write is None else write
        if write is not None:
            self.check(address)
            if not 0 <= wdata <= WORD_MASK:
                raise ValueError(f"write data {wdata:#x} is wider than 16 bits")

        self.irq = bool(self.irq_status & self.irq_enable)

        # A bit that is set and cleared in one cycle stays set.
        events = (DOUBLE_ERROR if double_error else 0) | (HALT if halt else 0) | (DROP if discard else 0)
        cleared = wdata if address == IRQ_STATUS_ADDRESS else 0
        self.irq_status = ((self.irq_status & ~cleared) | events) & self.irq_bits

        if address == IRQ_ENABLE_ADDRESS:
            self.irq_enable = wdata & self.irq_bits

        # The clear is applied before the sum, so a discard in the cycle of a clearing write counts 1.
        count = 0 if address == DROP_COUNT_ADDRESS else self.drop_count
        self.drop_count = min(count + (1 if discard else 0), COUNT_MAX)
        return data

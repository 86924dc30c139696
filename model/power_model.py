"""Cycle model of the power sequencer and the registers around it."""

# Power states, as STATUS[3:0] codes them
WAIT_OFF, OFF, REQUEST, RESET, RELOAD, ON, DRAIN, CLAMP, SLICE_RESET, RELEASE, BIST_DRAIN, BIST = range(12)
STATE_NAMES = ["WAIT_OFF", "OFF", "REQUEST", "RESET", "RELOAD", "ON", "DRAIN", "CLAMP", "SLICE_RESET",
               "RELEASE", "BIST_DRAIN", "BIST"]
FAULT_STATES = (RESET, RELOAD, ON, DRAIN, BIST_DRAIN, BIST)
CLAMPS_OPEN = (RELOAD, ON, DRAIN, BIST_DRAIN, BIST)
REQUEST_LOW = (WAIT_OFF, OFF, RELEASE)
SLICE_RESET_HIGH = (WAIT_OFF, OFF, REQUEST, RESET, SLICE_RESET, RELEASE)

PENDING_NONE, PENDING_UP, PENDING_DOWN = 0, 1, 2

RESET_CYCLES = 64
# The wait in RELEASE after a fault or a time-out, in smp_clk cycles: 256 at
# the 115 MHz grade (2.226 us) and 279 at the 125 MHz grade (2.232 us)
RELEASE_LOW_CYCLES = 256
RELEASE_LOW_CYCLES_125 = 279
TIMEOUT_UNIT = 256
COUNT_MAX = 65535

# ID by release
DESIGN_ID = 0x5244_4231
DESIGN_ID_13 = 0x5244_4232
DESIGN_ID_20 = 0x5244_3531

# Release 1.3, the revision of the 125 MHz grade: its wait in RELEASE, its ID,
# and the clamp register cleared by a low power_good while test_mode is high
RELEASE_1_3 = {"release_low_cycles": RELEASE_LOW_CYCLES_125, "design_id": DESIGN_ID_13,
               "test_mode_clear": True}

# Release 2.0, the 512-channel derivative at 115 MHz: the 256-cycle wait,
# its own ID and release 1.3's clamp clear in test mode
RELEASE_2_0 = {"release_low_cycles": RELEASE_LOW_CYCLES, "design_id": DESIGN_ID_20,
               "test_mode_clear": True}

REG_ID = 0x00
REG_COMMAND = 0x01
REG_STATUS = 0x02
REG_BIST_STATUS = 0x0D
REG_POWER_FAULTS = 0x0E
REG_POWER_TIMEOUT = 0x0F


class PowerSequencer:
    """The sequencer and its registers, one call of step() for each smp_clk edge.

    Every input of step() is the value held in the cycle that the edge ends,
    and the attributes after the call are those held in the next cycle.
    Register accesses follow the register file: a write is made at the edge
    that ends its cycle, a command reaches the sequencer in the next cycle,
    and a read returns the value held in the cycle of the access.

    In test mode the sequencer runs as in capture, while the clamp and request
    registers hold. Scan shift is not modelled, so a test sets the state that
    a scan load would leave.
    """

    def __init__(self, release_low_cycles=RELEASE_LOW_CYCLES, design_id=DESIGN_ID, test_mode_clear=False):
        self.release_low_cycles = release_low_cycles
        self.design_id = design_id
        self.test_mode_clear = test_mode_clear
        self.power_request = 0
        self.clamp_open = 0
        self.reset()

    def reset(self, test_mode=False):
        """smp_rst_n asserted. In test mode the clamp and request registers keep their values."""
        self.state = WAIT_OFF
        # the synchronizer resets to 1, so WAIT_OFF waits for a real low
        self.sync = [1, 1]
        self.pending = PENDING_NONE
        self.reset_count = 0
        self.request_cycles = 0
        self.request_timeout = 0
        self.release_low = 0
        self.after_fault = False
        if not test_mode:
            self.power_request = 0
            self.clamp_open = 0
        self.slice_reset = 1
        self.accumulate_enable = 0
        self.bist_start = 0
        self.reload_start = 0
        self.power_timeout = 0
        self.faults = 0
        self.timeouts = 0
        self.fault_ended = 0
        self.slice_bist_done = 0
        self.slice_bist_failed = 0
        self.bist_refused = 0
        self.commands = (False, False, False)

    @property
    def pg_sync(self):
        return self.sync[1]

    def status(self):
        running = self.state in (BIST_DRAIN, BIST)
        return (self.state | (self.clamp_open << 4) | (self.accumulate_enable << 5) | (self.pg_sync << 6)
                | (int(running) << 9) | (self.bist_refused << 11) | (self.pending << 12)
                | (self.fault_ended << 14))

    def read(self, address):
        if address == REG_ID:
            return self.design_id
        if address == REG_STATUS:
            return self.status()
        if address == REG_BIST_STATUS:
            return self.slice_bist_failed | (self.slice_bist_done << 8)
        if address == REG_POWER_FAULTS:
            return self.faults | (self.timeouts << 16)
        if address == REG_POWER_TIMEOUT:
            return self.power_timeout
        raise ValueError(f"register 0x{address:02x} is not modelled")

    def drive(self, pin, test_mode):
        """Asynchronous inputs between edges: the power_good pin and test_mode."""
        if self.test_mode_clear and test_mode and not pin:
            self.clamp_open = 0

    def step(self, pin, write=None, reload_done=False, quiet=False, bist_finished=False, bist_fail=0,
             top_bist_running=False, test_mode=False):
        """Advance one edge. write is (address, data) made at this edge, or None."""
        power_up, power_down, slice_bist = self.commands
        pg_sync = self.pg_sync
        state = self.state
        pending = self.pending
        next_state = state
        taken = False

        # time-out of REQUEST: n cycles were spent there before this one, and
        # the wait keeps the POWER_TIMEOUT that it started with
        timeout_limit = TIMEOUT_UNIT * self.request_timeout
        timed_out = (state == REQUEST and not pg_sync and self.request_timeout != 0
                     and self.request_cycles + 1 >= timeout_limit)
        fault = state in FAULT_STATES and not pg_sync

        if fault:
            next_state = CLAMP
        elif state == WAIT_OFF:
            if not pg_sync:
                next_state = OFF
        elif state == OFF:
            if self.pending == PENDING_DOWN:
                taken = True
            elif self.pending == PENDING_UP and not top_bist_running:
                taken = True
                next_state = REQUEST
        elif state == REQUEST:
            if pg_sync:
                next_state = RESET
            elif timed_out:
                next_state = RELEASE
        elif state == RESET:
            if self.reset_count == RESET_CYCLES - 1:
                next_state = RELOAD
        elif state == RELOAD:
            if reload_done:
                next_state = ON
        elif state == ON:
            if self.pending == PENDING_DOWN:
                taken = True
                next_state = DRAIN
            elif self.pending == PENDING_UP:
                taken = True
            elif slice_bist:
                next_state = BIST_DRAIN
        elif state in (DRAIN, BIST_DRAIN):
            if quiet:
                next_state = CLAMP if state == DRAIN else BIST
        elif state == CLAMP:
            next_state = SLICE_RESET
        elif state == SLICE_RESET:
            next_state = RELEASE
        elif state == RELEASE:
            if self.after_fault:
                if not pg_sync and self.release_low + 1 >= self.release_low_cycles:
                    next_state = OFF
            elif not pg_sync:
                next_state = OFF
        elif state == BIST:
            if bist_finished:
                next_state = RELOAD

        # pending command; a fault or time-out drops it and any command of its cycle
        if fault or timed_out:
            self.pending = PENDING_NONE
        elif power_down:
            self.pending = PENDING_DOWN
        elif power_up:
            self.pending = PENDING_UP
        elif taken:
            self.pending = PENDING_NONE

        # slice BIST result
        if slice_bist and pending == PENDING_NONE:
            self.slice_bist_done = 0
        if state == BIST and bist_finished and not fault:
            self.slice_bist_done = 1
            self.slice_bist_failed = bist_fail

        # counters and the fault flag
        if fault:
            self.faults = min(self.faults + 1, COUNT_MAX)
        if timed_out:
            self.timeouts = min(self.timeouts + 1, COUNT_MAX)
        if fault or timed_out:
            self.fault_ended = 1
            self.after_fault = True
        elif next_state == ON and state != ON:
            self.fault_ended = 0
        if next_state == OFF:
            self.after_fault = False

        self.reset_count = self.reset_count + 1 if state == RESET else 0
        self.request_cycles = min(self.request_cycles + 1, 1 << 24) if state == REQUEST else 0
        if state != REQUEST:
            self.request_timeout = self.power_timeout
        if next_state == RELEASE and state == RELEASE:
            self.release_low = 0 if pg_sync else self.release_low + 1
        else:
            self.release_low = 0

        self.slice_reset = int(next_state in SLICE_RESET_HIGH or (next_state == CLAMP and self.slice_reset))
        self.accumulate_enable = int(next_state == ON)
        self.bist_start = int(next_state == BIST and state != BIST)
        self.reload_start = int(next_state == RELOAD and state != RELOAD)
        if not test_mode:
            self.clamp_open = int(next_state in CLAMPS_OPEN)
            self.power_request = int(next_state not in REQUEST_LOW)
        self.drive(pin, test_mode)
        self.state = next_state
        self.sync = [pin, self.sync[0]]

        # register file: the write of this edge issues its command in the next cycle
        self.commands = (False, False, False)
        if write is not None:
            self.register_write(state, pending, *write)

    def register_write(self, state, pending, address, data):
        if address == REG_POWER_TIMEOUT:
            self.power_timeout = data & 0xFFFF
        elif address == REG_COMMAND:
            power_down = bool(data & 2)
            power_up = bool(data & 1) and not power_down
            allowed = state == ON and not (data & 2) and pending != PENDING_DOWN
            slice_bist = bool(data & 4) and allowed
            if data & 0xC:
                self.bist_refused = int(bool(data & 4) and not allowed)
            self.commands = (power_up, power_down, slice_bist)


class Bench:
    """Drives the model as the top testbench drives the block.

    The pin is the power_good value that the bench holds in the second half of
    each cycle, and test_mode is held for whole cycles. The reload, a quiet drain and a slice BIST run take fixed
    numbers of cycles, which the scenarios never let matter.
    """

    def __init__(self, reload_cycles=1100, quiet_cycles=1024, bist_cycles=12842,
                 release_low_cycles=RELEASE_LOW_CYCLES, design_id=DESIGN_ID, test_mode_clear=False):
        self.model = PowerSequencer(release_low_cycles, design_id, test_mode_clear)
        self.reload_cycles = reload_cycles
        self.quiet_cycles = quiet_cycles
        self.bist_cycles = bist_cycles
        self.cycle = 0
        self.pin = 1
        self.test_mode = False
        self.in_state = 0
        self.trace = []

    def tick(self, write=None):
        """One cycle: record what is held in it, then take the edge that ends it."""
        model = self.model
        state = model.state
        self.in_state = self.in_state + 1 if self.trace and self.trace[-1][0] == state else 1
        self.trace.append((state, model.power_request, model.clamp_open, model.status()))
        value = None
        if write is not None and write[1] is None:
            value = model.read(write[0])
            write = None
        model.step(self.pin, write=write,
                   reload_done=state == RELOAD and self.in_state >= self.reload_cycles,
                   quiet=state in (DRAIN, BIST_DRAIN) and self.in_state >= self.quiet_cycles,
                   bist_finished=state == BIST and self.in_state >= self.bist_cycles,
                   test_mode=self.test_mode)
        self.cycle += 1
        return value

    def reset(self):
        """smp_rst_n low between two edges, at the bench's test_mode."""
        self.model.reset(self.test_mode)
        self.model.drive(self.pin, self.test_mode)

    def run_until(self, condition, limit=100000):
        for _ in range(limit):
            if condition(self.model):
                return self.cycle
            self.tick()
        raise RuntimeError(f"condition not met within {limit} cycles, state {STATE_NAMES[self.model.state]}")

    def wait(self, cycles):
        for _ in range(cycles):
            self.tick()

    def write(self, address, data):
        self.tick((address, data))

    def read(self, address):
        return self.tick((address, None))

    def power_up(self, regulator_cycles=230):
        """Power-up from OFF with a regulator that answers after the given cycles."""
        self.pin = 0
        self.run_until(lambda m: m.state == OFF)
        self.write(REG_COMMAND, 1)
        rise = self.run_until(lambda m: m.power_request)
        self.wait(regulator_cycles)
        self.pin = 1
        self.run_until(lambda m: m.state == ON)
        return rise

    def request_edges(self, start):
        """First cycles at or after start with power_request low and then high again."""
        fall = rise = None
        requests = [entry[1] for entry in self.trace] + [self.model.power_request]
        for cycle in range(start, len(requests)):
            request = requests[cycle]
            if fall is None and not request:
                fall = cycle
            elif fall is not None and request:
                rise = cycle
                break
        return fall, rise

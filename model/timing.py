"""Bit-exact model of the pulse timer, stepped one gate-grid tick at a time."""

from dataclasses import dataclass, replace

import numpy as np

GRID_CYCLES = 160
PULSES = 128
GATES_MAX = 1840
BURST_MAX = 32

# register offsets in the timer block
CONTROL, STATUS, PRT_ADDR, PRT_DATA = 0x00, 0x04, 0x08, 0x0C
BLANK, GATES, BURST_START, BURST_LENGTH = 0x10, 0x14, 0x18, 0x1C
TRIG_WIDTH, BLANK_WIDTH = 0x20, 0x24
PULSE, RADIAL, AZIMUTH = 0x28, 0x2C, 0x30
PRT_STAGGER, PRT_COMMIT, SETTING = 0x34, 0x38, 0x3C

# ratio classes
UNIFORM, RATIO_2_3, RATIO_3_4 = 0, 1, 2
T2_MAX = 32767

# a commit strobed in cycle c writes the table at the edge that ends c + 17
COMMIT_CYCLES = 17


@dataclass
class TimerConfig:
    enable: int = 0
    prt0: int = 1900
    prt1: int = 1900
    blank: int = 4
    gates: int = 1840
    burst_start: int = 8
    burst_length: int = 32
    trig_width: int = 96
    blank_width: int = 640
    ratio: int = UNIFORM


def second_interval(t1, ratio):
    """T2 of a class, or None when it is not a whole number of ticks."""
    if ratio == UNIFORM:
        return t1
    if ratio == RATIO_2_3 and t1 % 2 == 0:
        return 3 * t1 // 2
    if ratio == RATIO_3_4 and t1 % 3 == 0:
        return 4 * t1 // 3
    return None


def commit_legal(t1, ratio, shadow):
    """The checks of a PRT_COMMIT write, against the shadow BLANK and GATES."""
    t2 = second_interval(t1, ratio)
    return (t2 is not None and t1 >= 1 and t2 <= T2_MAX
            and shadow.blank + shadow.gates <= t1)


def legal(config, window_margin):
    """The checks made on the snapshot before a dwell starts."""
    prt_min = min(config.prt0, config.prt1)
    return (1 <= config.gates <= GATES_MAX
            and 1 <= config.burst_length <= BURST_MAX
            and config.burst_start + config.burst_length + window_margin <= 20 * config.blank
            and prt_min >= config.blank + config.gates
            and config.trig_width < GRID_CYCLES * prt_min
            and config.blank_width < GRID_CYCLES * prt_min)


def azimuth_ramp(cycle):
    """Azimuth that the timer testbench drives: seven counts per cycle."""
    return (7 * cycle) & 0xFFFF


class PulseTimer:
    """Register file and pulse sequencing of the timer.

    Accesses are (cycle, kind, address, data) with kind 'w' or 'r'. A write
    strobed in cycle c is seen from c + 1, a commit from c + 18, and a read
    strobed in cycle c returns the state of cycle c. Kind 'c' is cfg_rst
    asserted in cycle c + 1, which returns the shadow registers and the PRT
    pointer to reset and abandons a commit after the accesses of cycle c. Cycle 0 is the first after proc_rst. The
    window margin comes from burst.window_margin().

    `settings` is what settings() returned at the end of the previous
    stretch, because a proc_rst alone keeps the registers that cfg_rst
    clears, and `gap` is the number of cycles from that end to the release.
    None starts from the reset values.
    """

    def __init__(self, accesses, window_margin, azimuth=azimuth_ramp, settings=None, gap=0):
        self.window_margin = window_margin
        self.accesses = sorted(accesses, key=lambda access: (access[0], access[1] == 'c'))
        self.next_access = 0
        self.azimuth = azimuth
        self.shadow = TimerConfig()
        self.prt_addr = 0
        self.stagger = 0
        self.commit = None
        if settings is not None:
            self.shadow = replace(settings[0])
            self.prt_addr = settings[1]
            self.stagger = settings[2] if len(settings) > 2 else 0
            # a commit that runs on through proc_rst still writes the table
            if len(settings) > 3 and settings[3] is not None:
                after_end, legal_commit, table = settings[3]
                self.commit = (after_end - gap, legal_commit, table)
                if after_end - gap < 0:
                    if legal_commit:
                        self._write_table(table)
                    self.commit = None
        self.active = TimerConfig()
        self.running = False
        self.refused = False
        self.commit_refused = False
        self.tick_count = 0
        self.prt_current = 0
        self.index = 0
        self.next_pulse = 0
        self.next_radial = 0
        self.info = dict(pulse=0, radial=0, index=0, azimuth=0, prt_sel=0, gates=0)
        self.tag_pulse = 0
        self.events = []

    def settings(self):
        """Registers cleared by cfg_rst only, as they stand at the end of the run."""
        commit = None
        if self.commit is not None:
            cycle, legal_commit, table = self.commit
            commit = (cycle - self.length, legal_commit, table)
        return replace(self.shadow), self.prt_addr, self.stagger, commit

    def _write_table(self, table):
        self.shadow.prt0, self.shadow.prt1, self.shadow.ratio = table

    def _finish_commit(self):
        _, legal_commit, table = self.commit
        if legal_commit:
            self._write_table(table)
        else:
            self.commit_refused = True
        self.commit = None

    # register file
    def _apply(self, cycle, kind, address, data):
        shadow = self.shadow
        if kind == 'c':
            self.shadow = TimerConfig()
            self.prt_addr = 0
            self.stagger = 0
            self.commit = None
        elif kind == 'r':
            self.events.append(('D', cycle, address, self._read(address)))
            if address == PRT_DATA:
                self.prt_addr ^= 1
        elif address == CONTROL:
            shadow.enable = data & 1
        elif address == STATUS:
            if data & 2:
                self.refused = False
            if data & 4:
                self.commit_refused = False
        elif address == PRT_ADDR:
            self.prt_addr = data & 1
        elif address == PRT_DATA:
            if self.prt_addr:
                shadow.prt1 = data & 0xFFFF
            else:
                shadow.prt0 = data & 0xFFFF
            shadow.ratio = UNIFORM
            self.prt_addr ^= 1
        elif address == BLANK:
            shadow.blank = data & 0xFF
        elif address == GATES:
            shadow.gates = data & 0x7FF
        elif address == BURST_START:
            shadow.burst_start = data & 0xFF
        elif address == BURST_LENGTH:
            shadow.burst_length = data & 0x3F
        elif address == TRIG_WIDTH:
            shadow.trig_width = data & 0xFFFF
        elif address == BLANK_WIDTH:
            shadow.blank_width = data & 0xFFFF
        elif address == PRT_STAGGER:
            self.stagger = data & 0x3FFFF
        elif address == PRT_COMMIT and data & 1:
            # a second commit before the first has written starts over
            t1, ratio = self.stagger & 0xFFFF, self.stagger >> 16
            self.commit = (cycle + COMMIT_CYCLES, commit_legal(t1, ratio, shadow),
                           (t1, second_interval(t1, ratio), ratio))

    def _read(self, address):
        shadow = self.shadow
        values = {
            CONTROL: shadow.enable,
            STATUS: (int(self.commit_refused) << 2) | (int(self.refused) << 1) | int(self.running),
            PRT_ADDR: self.prt_addr,
            PRT_DATA: shadow.prt1 if self.prt_addr else shadow.prt0,
            BLANK: shadow.blank,
            GATES: shadow.gates,
            BURST_START: shadow.burst_start,
            BURST_LENGTH: shadow.burst_length,
            TRIG_WIDTH: shadow.trig_width,
            BLANK_WIDTH: shadow.blank_width,
            PULSE: self.info['pulse'],
            RADIAL: self.info['radial'],
            AZIMUTH: self.info['azimuth'],
            PRT_STAGGER: self.stagger,
            SETTING: (self.active.ratio << 16) | self.active.prt0,
        }
        return values.get(address, 0)

    def _accesses_until(self, cycle):
        """Accesses and commit ends up to `cycle`.

        A commit ends after the write or read of its own cycle, which it
        overrides, and before a cfg_rst that starts in the next cycle.
        """
        while True:
            access = self.accesses[self.next_access] if self.next_access < len(self.accesses) else None
            if access is not None and access[0] > cycle:
                access = None
            if self.commit is not None and self.commit[0] <= cycle and (
                    access is None or self.commit[0] < access[0]
                    or (self.commit[0] == access[0] and access[1] == 'c')):
                self._finish_commit()
            elif access is not None:
                self._apply(*access)
                self.next_access += 1
            else:
                break

    # sequencing
    def _tick(self, tick):
        decide_cycle = tick * GRID_CYCLES - 1
        self._accesses_until(decide_cycle - 5)
        snapshot = replace(self.shadow)

        # A uniform table with unequal entries is a release 1.0 host caught
        # between its two PRT_DATA writes, so the running pair stays.
        if snapshot.ratio == UNIFORM and snapshot.prt0 != snapshot.prt1:
            snapshot.prt0, snapshot.prt1 = self.active.prt0, self.active.prt1
            snapshot.ratio = self.active.ratio
        snapshot_legal = legal(snapshot, self.window_margin)
        self._accesses_until(decide_cycle)

        pulse_over = not self.running or self.tick_count == self.prt_current - 1
        dwell_over = not self.running or self.index == PULSES - 1
        trigger = False
        start = tick * GRID_CYCLES
        if not pulse_over:
            self.tick_count += 1
        elif not dwell_over:
            self.index += 1
            self.tick_count = 0
            self.prt_current = self.active.prt1 if self.index & 1 else self.active.prt0
            trigger = True
        elif snapshot.enable and snapshot_legal:
            self.running = True
            self.active = snapshot
            self.index = 0
            self.tick_count = 0
            self.prt_current = snapshot.prt0
            self.info['radial'] = self.next_radial
            self.next_radial = (self.next_radial + 1) & 0xFFFF
            self.events.append(('O', start, self.info['radial'], self.azimuth(decide_cycle)))
            trigger = True
        else:
            self.running = False
            if snapshot.enable:
                self.refused = True

        if trigger:
            self.info.update(pulse=self.next_pulse, index=self.index,
                             azimuth=self.azimuth(decide_cycle),
                             prt_sel=self.index & 1, gates=self.active.gates)
            self.tag_pulse = self.next_pulse
            self.next_pulse = (self.next_pulse + 1) & 0xFFFF
            info = self.info
            self.events.append(('P', start, info['pulse'], info['radial'], info['index'],
                                info['azimuth'], info['prt_sel'], info['gates'],
                                self.active.burst_start, self.active.burst_length,
                                self.active.ratio, self.active.prt0, self.prt_current))
            for name, width in (('trig', self.active.trig_width),
                                ('blank', self.active.blank_width)):
                if width:
                    self.events.append(('E', start, name, 1))
                    self.events.append(('E', start + width, name, 0))

        gate = self.tick_count - self.active.blank
        if self.running and 0 <= gate < self.active.gates:
            tag = (1, int(gate == 0), int(gate == self.active.gates - 1), gate)
        else:
            tag = (0, 0, 0, 0)
        self.events.append(('T', start) + tag + (self.tag_pulse,))

    def run(self, cycles):
        """Events of the first `cycles` cycles after reset, in cycle order."""
        self.length = cycles
        self.events.append(('T', 0, 0, 0, 0, 0, 0))
        ticks = (cycles + GRID_CYCLES - 1) // GRID_CYCLES
        for tick in range(1, ticks):
            self._tick(tick)
        self._accesses_until(cycles - 1)
        return sorted((event for event in self.events if event[1] < cycles), key=event_key)


def event_key(event):
    order = {'M': -1, 'T': 0, 'P': 1, 'O': 2, 'E': 3, 'D': 4, 'X': 5}
    return (event[1], order[event[0]], tuple(str(field) for field in event[2:]))


def format_event(event):
    return ' '.join(str(field) for field in event)


def pulses(events):
    """Trigger cycle and pulse fields of every 'P' event, as NumPy arrays."""
    rows = [event[1:] for event in events if event[0] == 'P']
    names = ('cycle', 'pulse', 'radial', 'index', 'azimuth', 'prt_sel', 'gates',
             'burst_start', 'burst_length', 'ratio', 't1', 'interval')
    table = np.array(rows, dtype=np.int64).reshape(-1, len(names))
    return {name: table[:, column] for column, name in enumerate(names)}

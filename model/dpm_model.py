from collections import deque
from dataclasses import dataclass, field

import dpm_arith as arith

CORE_PERIOD_PS = 909
CORE_FIRST_EDGE_PS = 454
REG_PERIOD_PS = 5000
REG_FIRST_EDGE_PS = 2500

GROUP_BEATS = 256
PARTITIONS = 4
STEPS_PER_BLOCK = 128
FIFO_DEPTH = 256
ID_VALUE = 0x44504D31
REGISTER_DEFAULTS = {'noise_thr': 0x20, 'gain': 0x40, 'smooth': 3, 'notch': 2}


class Timing:
    """Latencies in core cycles, counted between the edges at which the named flops load.

    The distributor, the map controller's hold, the register crossing and the FIFO are kept as
    their register stages in Model, so their smaller delays follow from that code.
    """

    # distributor
    D_SMP = 3                   # accept or take edge -> partition input register (sample, end, flush)
    LAST_END_DELAY = 1          # partition 3 takes smp_end one edge after its pulse 63
    FLUSH_IDLE = 16             # edges after the group end with no accepted beat

    # partition
    D_FFT_IN = 3                # sample or smp_flush input register edge -> H step enters the FFT
    FLUSH_DONE = 0              # last flush step enters -> smp_flush_done edge
    P_FFT = 14                  # input step enters -> output step leaves
    L_PROD = 7                  # V output step leaves -> bin word written into the array
    CM_REQUEST = 3              # last bin word written -> cm_req edge
    MASK_READY = 2              # cm_done input register edge -> mask pass start, at the earliest
    READ_START = 1              # mask pass start -> first read address edge
    READ_TO_SUM = 4             # read address edge -> sum register edge
    RESULT_LOAD = 1             # last sum edge -> res_valid rises, at the earliest
    NEXT_PASS = 1               # result load -> next mask pass start, at the earliest
    TAKE_CLEAR = 1              # res_take input register edge -> res_valid falls
    CONFIG_LAG = 2              # settings = registers as after edge (pulse 0 input register edge - CONFIG_LAG)

    # clutter map controller
    CM_ARRIVE = 1               # cm_req edge -> request pending
    MAP_UPDATE_CYCLES = 5
    MAP_READ_CYCLES = 2
    MAP_CLEAR_CYCLES = 2048
    CM_DONE_TO_PART = 6         # update start -> cm_done input register of the partition
    MAP_READ_RETURN = 3         # map read start -> access done in the register block

    # moment unit, formatter
    MOMENT_TAKE_DELAY = 4       # res_valid rise -> take
    MOMENT_SPACING = 60         # take -> next take
    MOMENT_RESULT = 56          # take -> mom_valid rises
    TAKE_TO_PART = 2            # take -> res_take input register of the partition


@dataclass
class Beat:
    data: int
    user: int
    last: int
    gap: int


@dataclass
class RegAccess:
    we: int
    addr: int
    wdata: int = 0
    cycle: int = 0
    check: int = 1
    note: str = ''
    rdata: int = 0
    raised: int = -1
    performed: int = -1
    completed: int = -1
    abandoned: bool = False
    known: bool = True


@dataclass
class ResetPulse:
    assert_ps: int
    release_ps: int
    domain: int


@dataclass
class Stimulus:
    beats: list = field(default_factory=list)
    ready: list = field(default_factory=list)
    regs: list = field(default_factory=list)
    resets: list = field(default_factory=list)


def core_edge_time(edge):
    return CORE_PERIOD_PS * edge + CORE_FIRST_EDGE_PS


def reg_edge_time(edge):
    return REG_PERIOD_PS * edge + REG_FIRST_EDGE_PS


def first_core_edge_after(time_ps):
    edge = max(0, (time_ps - CORE_FIRST_EDGE_PS) // CORE_PERIOD_PS)
    while core_edge_time(edge) <= time_ps:
        edge += 1
    return edge


def first_reg_edge_after(time_ps):
    edge = max(0, (time_ps - REG_FIRST_EDGE_PS) // REG_PERIOD_PS)
    while reg_edge_time(edge) <= time_ps:
        edge += 1
    return edge


class CrossingSignal:
    """A flop output read by the other clock: an edge at time t sees only changes before t."""

    def __init__(self, value):
        self.changes = [(-1, value)]

    def set(self, time_ps, value):
        if value != self.changes[-1][1]:
            self.changes.append((time_ps, value))
            if len(self.changes) > 4:
                del self.changes[0]

    def before(self, time_ps):
        value = self.changes[0][1]
        for change_time, change_value in self.changes:
            if change_time < time_ps:
                value = change_value
        return value


class ResetSync:
    """Two flops, asserted at once by the raw reset, released on the second edge after it rises."""

    def __init__(self, pulses):
        self.pulses = pulses
        self.meta = 0
        self.sync = 0
        self.last_time = -1

    def raw_low(self, time_ps):
        return any(pulse.assert_ps <= time_ps < pulse.release_ps for pulse in self.pulses)

    def edge(self, time_ps):
        cleared = self.raw_low(time_ps) or any(
            self.last_time < pulse.assert_ps < time_ps for pulse in self.pulses)
        before = 0 if cleared else self.sync
        if self.raw_low(time_ps):
            self.meta = 0
            self.sync = 0
        else:
            self.sync = 0 if cleared else self.meta
            self.meta = 1
        self.last_time = time_ps
        return before


class SampledResetSync(ResetSync):
    """Two flops without a reset that sample the raw reset: asserted on the second edge after the first edge
    that sees it low, and released as ResetSync is."""

    def __init__(self, pulses):
        super().__init__(pulses)
        self.first = 0
        self.second = 0

    def edge(self, time_ps):
        before = self.second
        self.second = self.first
        self.first = 0 if self.raw_low(time_ps) else 1
        return before


class DwellBlock:
    def __init__(self, kind):
        self.kind = kind
        self.h = []
        self.v = []
        self.good = None if kind == 'dwell' else False
        self.cell = 0
        self.settings = None
        self.words = None
        self.noise = 0
        self.power = 0
        self.flag = 0
        self.reads = 0
        self.coef_known = True
        self.first_write = None
        self.mask_ready = None
        self.request = None
        self.mask_start = None
        self.pass_margin = None
        self.last_read = None


class Partition:
    def __init__(self, number, model):
        self.number = number
        self.model = model
        self.timing = model.timing
        self.width = model.width
        # (margin, cell) of every mask pass that follows another, kept through resets
        self.pass_margins = []
        self.clear()

    def clear(self):
        self.events = {}
        self.blocks = []
        self.steps = 0
        self.writes = {}
        self.cm_queue = deque()
        self.cm_req_edge = None
        self.cm_current = None
        self.mask_queue = deque()
        self.mask_block = None
        self.first_read = None
        self.held_sums = None
        self.next_start = 0
        self.pass_busy_edge = None
        self.res_valid = 0
        self.res_rise = None
        self.res_block = None
        self.res_clear_edge = None
        self.flush_done_edge = None

    def schedule(self, edge, kind, payload=None):
        self.events.setdefault(edge, []).append((kind, payload))

    # outputs as seen after an edge
    def cm_req_after(self, edge):
        return self.cm_req_edge == edge

    def flush_done_after(self, edge):
        return self.flush_done_edge == edge

    def edge(self, edge, in_reset):
        if in_reset:
            self.clear()
            return
        timing = self.timing

        for kind, payload in self.events.pop(edge, []):
            if kind == 'sample':
                self.take_sample(edge, payload)
            elif kind == 'end':
                self.end_dwell(edge, payload)
            elif kind == 'flush':
                self.start_flush(edge)
            elif kind == 'step':
                self.step_enters(edge)
            elif kind == 'cm_done':
                self.cm_done(edge, payload)
            elif kind == 'take':
                self.res_clear_edge = edge + timing.TAKE_CLEAR
            elif kind == 'cm_req':
                if self.cm_current is not None or self.cm_queue or self.mask_queue:
                    self.model.warn(f'partition {self.number}: dwell ends its write pass at {edge} '
                                    'while the previous one waits for its flag or mask pass')
                self.cm_queue.append(payload)

        # bin word writes, bad dwells included
        for block, position in self.writes.pop(edge, []):
            if block.first_write is None:
                block.first_write = edge
                self.check_buffer(block, edge)
            if position == 63:
                if block.good is None:
                    self.model.warn(f'partition {self.number}: write pass ends at {edge} before the dwell end')
                elif block.good:
                    self.schedule(edge + timing.CM_REQUEST, 'cm_req', block)

        # clutter request out
        if self.cm_current is None and self.cm_queue:
            block = self.cm_queue.popleft()
            self.cm_current = block
            self.cm_req_edge = edge
            block.request = edge
            self.model.cm_pending_data[self.number] = block

        # result register
        if self.res_clear_edge == edge:
            self.res_valid = 0
            self.res_block = None
            self.res_clear_edge = None
        elif self.held_sums is not None and self.res_valid == 0 and edge >= self.held_sums[1]:
            self.res_block = self.held_sums[0]
            self.res_valid = 1
            self.res_rise = edge
            self.held_sums = None
            self.next_start = edge + timing.NEXT_PASS

        # mask pass
        if (self.mask_block is None and self.held_sums is None and self.mask_queue
                and edge >= self.next_start and edge >= self.mask_queue[0].mask_ready):
            self.mask_block = self.mask_queue.popleft()
            self.mask_block.mask_start = edge
            if self.pass_busy_edge is not None:
                # edges from the last one at which the previous pass or its sums were in the way to the edge at
                # which this pass could first start; 0 or less means that the dwell waited for its pass
                self.mask_block.pass_margin = self.mask_block.mask_ready - self.pass_busy_edge
                self.pass_margins.append((self.mask_block.pass_margin, self.mask_block.cell))
            self.first_read = edge + timing.READ_START
        elif self.mask_block is not None and edge >= self.first_read and not self.write_at(edge + 1):
            block = self.mask_block
            block.reads += 1
            if block.reads == arith.POINTS:
                block.last_read = edge
                self.held_sums = (block, edge + timing.READ_TO_SUM + timing.RESULT_LOAD)
                self.mask_block = None
        if self.mask_block is not None or self.held_sums is not None or edge < self.next_start:
            self.pass_busy_edge = edge

    def write_at(self, edge):
        return bool(self.writes.get(edge))

    def check_buffer(self, block, edge):
        """The last dwell written into the same buffer half must have been read, if it is read at all."""
        index = self.blocks.index(block)
        for older in reversed(self.blocks[:index]):
            if older.kind == 'dwell' and (self.blocks.index(older) - index) % 2 == 0:
                if older.good and older.reads < arith.POINTS:
                    self.model.warn(f'partition {self.number}: dwell overwrites a half still being read at {edge}')
                break

    def current_dwell(self):
        if not self.blocks or self.blocks[-1].kind != 'dwell' or len(self.blocks[-1].h) == arith.POINTS:
            self.blocks.append(DwellBlock('dwell'))
        return self.blocks[-1]

    def take_sample(self, edge, payload):
        data, coef, first, cell = payload
        block = self.current_dwell()
        if first:
            block.cell = cell
            block.settings = self.model.settings_after(edge - self.timing.CONFIG_LAG)
        if coef is None:
            block.coef_known = False
            coef = 0
        h, v = arith.windowed_pair(data, coef, self.width)
        block.h.append(h)
        block.v.append(v)
        self.schedule(edge + self.timing.D_FFT_IN, 'step')
        self.schedule(edge + self.timing.D_FFT_IN + 1, 'step')

    def end_dwell(self, edge, good):
        if not self.blocks or self.blocks[-1].kind != 'dwell':
            self.model.warn(f'partition {self.number}: dwell end with no dwell')
            return
        block = self.blocks[-1]
        if len(block.h) != arith.POINTS:
            self.model.warn(f'partition {self.number}: dwell end after {len(block.h)} pulses')
        block.good = bool(good) and len(block.h) == arith.POINTS
        if block.good:
            if not block.coef_known:
                self.model.warn(f'partition {self.number}: dwell for cell {block.cell} used an unknown coefficient')
            block.words = arith.bin_words(block.h, block.v, self.width, self.model.saturation)
            block.noise = arith.noise_floor(block.words)
            block.power = arith.zero_doppler_power(block.words)

    def start_flush(self, edge):
        self.blocks.append(DwellBlock('flush'))
        first = edge + self.timing.D_FFT_IN
        for step in range(STEPS_PER_BLOCK):
            self.schedule(first + step, 'step')
        self.flush_done_edge = first + STEPS_PER_BLOCK - 1 + self.timing.FLUSH_DONE

    def step_enters(self, edge):
        index = self.steps
        self.steps += 1
        if index < 126:
            return
        output = index - 126
        block_index = output // STEPS_PER_BLOCK
        step = output % STEPS_PER_BLOCK
        if step % 2 == 0 or block_index >= len(self.blocks):
            return
        block = self.blocks[block_index]
        if block.kind != 'dwell':
            return
        write_edge = edge + self.timing.P_FFT + self.timing.L_PROD
        self.writes.setdefault(write_edge, []).append((block, step // 2))

    def cm_done(self, edge, flag):
        block = self.cm_current
        if block is None:
            self.model.warn(f'partition {self.number}: cm_done with no request')
            return
        block.flag = flag
        block.mask_ready = edge + self.timing.MASK_READY
        self.mask_queue.append(block)
        self.cm_current = None
        self.cm_req_edge = None

    def result(self):
        block = self.res_block
        threshold = block.settings['noise_thr']
        notch = block.settings['notch']
        sum_hh, sum_vv, sum_re, sum_im, count = arith.mask_and_sum(
            block.words, block.noise, threshold, notch, block.flag)
        return {
            'partition': self.number,
            'cell': block.cell,
            'flag': block.flag,
            'noise': block.noise,
            'power0': block.power,
            'sum_hh': sum_hh,
            'sum_vv': sum_vv,
            'sum_re': sum_re,
            'sum_im': sum_im,
            'count': count,
            'settings': dict(block.settings),
            'rise': self.res_rise,
            'coef_known': block.coef_known,
        }


class Model:
    def __init__(self, stimulus, width=16, timing=None):
        self.stimulus = stimulus
        self.width = width
        self.timing = timing or Timing()
        self.warnings = []
        self.saturation = {}
        self.records = []
        self.gates = []
        self.events = []
        self.map_log = []
        self.accepted = []
        self.map = {}

        resets = stimulus.resets
        core_pulses = [ResetPulse(0, pulse.release_ps, 0) for pulse in resets if pulse.domain == 0][:1]
        core_pulses += [pulse for pulse in resets if pulse.domain == 0][1:]
        reg_pulses = [ResetPulse(0, pulse.release_ps, 1) for pulse in resets if pulse.domain == 1][:1]
        reg_pulses += [pulse for pulse in resets if pulse.domain == 1][1:]
        self.core_sync = SampledResetSync(core_pulses)
        self.core_pin_sync = ResetSync(core_pulses)
        self.crossing_sync = ResetSync(reg_pulses)
        self.reg_sync = ResetSync(reg_pulses)

        self.partitions = [Partition(number, self) for number in range(PARTITIONS)]
        self.cm_pending_data = [None] * PARTITIONS
        self.part_rst_q = 0
        self.settings_log = [(-1, dict(REGISTER_DEFAULTS))]
        self.shadow = [None] * 64
        self.active = [None] * 64

        # bench side
        self.beat_index = 0
        self.beat_due = stimulus.beats[0].gap if stimulus.beats else 0
        self.beat_driven_edge = None
        self.ready_index = 0
        self.m_ready = 1
        self.reg_cursor = 0
        self.reg_busy = False
        self.pin_req = 0
        self.pin_we = 0
        self.pin_addr = 0
        self.pin_wdata = 0
        self.pin_id = -1

        # register port, register clock side
        self.req_value = 0
        self.req_q = CrossingSignal(0)
        self.front = CrossingSignal((0, 0, 0, -1))
        self.ack_meta = 0
        self.ack_sync = 0
        self.ack_q = 0
        self.rdata_q = 0

        # register port, core clock side
        self.req_meta = 0
        self.req_sync = 0
        self.core_ack_value = 0
        self.core_ack = CrossingSignal(0)
        self.core_rdata = CrossingSignal(0)
        self.issued = 0

        self.reset_top()

    def warn(self, text):
        self.warnings.append(text)

    def quiet(self):
        partitions_idle = all(not (part.events or part.writes or part.mask_queue or part.cm_queue
                                   or part.mask_block or part.held_sums or part.res_valid
                                   or part.cm_current) for part in self.partitions)
        return (partitions_idle and not self.moment_jobs and not self.fifo and not self.stage
                and self.inflight is None and self.second_beat is None and not self.map_pending
                and self.reg_cursor == len(self.stimulus.regs) and not self.reg_busy)

    # register values used by the partitions
    def settings_after(self, edge):
        value = self.settings_log[0][1]
        for change_edge, settings in self.settings_log:
            if change_edge <= edge:
                value = settings
            else:
                break
        return value

    def log_settings(self, edge):
        current = {'noise_thr': self.noise_thr, 'gain': self.gain, 'smooth': self.smooth, 'notch': self.notch}
        if current != self.settings_log[-1][1]:
            self.settings_log.append((edge, current))

    def reset_top(self):
        # distributor
        self.tready_q = 0
        self.beat = 0
        self.pad = 0
        self.bad = 0
        self.discard = 0
        self.armed = 0
        self.idle = 0
        self.flush_run = 0
        self.flush_seen = [0] * PARTITIONS
        self.flush_done_q = [0] * PARTITIONS
        self.clear_wait = 0
        self.clear_start_q = 0
        self.swap_pending = 0
        self.frame_error_q = 0
        self.flush_event_q = 0

        # registers
        self.noise_thr = REGISTER_DEFAULTS['noise_thr']
        self.gain = REGISTER_DEFAULTS['gain']
        self.smooth = REGISTER_DEFAULTS['smooth']
        self.notch = REGISTER_DEFAULTS['notch']
        self.swap_cmd_q = 0
        self.clear_cmd_q = 0
        self.records_count = 0
        self.drops_count = 0
        self.frame_errors = 0
        self.flushes = 0
        self.win_write_q = None
        self.map_wait = 0
        self.map_hi = 0
        self.map_read_value = 0

        # clutter map
        self.map_pending = []
        self.map_hold = 1
        self.map_clear_busy_now = True
        self.map_busy_until = 0
        self.map_update_busy_until = -1
        self.clear_pick = None
        self.read_done_edge = None

        # moment unit, formatter, fifo
        self.next_partition = 0
        self.last_take = None
        self.moment_jobs = deque()
        self.second_beat = None
        self.written_q = 0
        self.dropped_q = 0
        self.sequence = 0
        self.fifo = deque()
        self.inflight = None
        self.stage = deque()
        self.out_last = 0

    # main loop
    def run(self, cycles):
        core = 0
        reg = 0
        while core < cycles:
            core_time = core_edge_time(core)
            reg_time = reg_edge_time(reg)
            if reg_time <= core_time:
                self.reg_edge(reg, reg_time)
                reg += 1
            if core_time <= reg_time:
                self.core_edge(core, core_time)
                core += 1
        return self

    # register clock
    def reg_edge(self, edge, time_ps):
        reg_ok = self.reg_sync.edge(time_ps)
        raw_low = self.reg_sync.raw_low(time_ps)
        ack = self.ack_q and reg_ok
        accesses = self.stimulus.regs

        # bench master
        pin_req = self.pin_req
        pin_we, pin_addr, pin_wdata, pin_id = self.pin_we, self.pin_addr, self.pin_wdata, self.pin_id
        if raw_low:
            if self.reg_busy:
                accesses[self.reg_cursor].abandoned = True
                self.reg_cursor += 1
            self.reg_busy = False
            pin_req = 0
        elif self.reg_busy:
            if ack:
                access = accesses[self.reg_cursor]
                if not access.we:
                    access.rdata = self.rdata_q
                access.completed = edge
                pin_req = 0
                self.reg_busy = False
                self.reg_cursor += 1
        elif self.reg_cursor < len(accesses) and not ack and edge >= accesses[self.reg_cursor].cycle:
            access = accesses[self.reg_cursor]
            pin_we = access.we
            pin_addr = access.addr
            pin_wdata = access.wdata if access.we else 0
            pin_id = self.reg_cursor
            pin_req = 1
            access.raised = edge
            self.reg_busy = True

        # front end
        ack_sync_old = self.ack_sync
        ack_q_old = self.ack_q
        if not reg_ok:
            req_next = 0
            self.ack_q = 0
            self.ack_meta, self.ack_sync = 0, 0
        else:
            req_next = self.pin_req
            self.ack_q = ack_sync_old
            self.ack_sync = self.ack_meta
            self.ack_meta = self.core_ack.before(time_ps)
        if ack_sync_old and not ack_q_old:
            self.rdata_q = self.core_rdata.before(time_ps)
        if not self.req_value:
            self.front.set(time_ps, (self.pin_we, self.pin_addr, self.pin_wdata, self.pin_id))
        self.req_value = req_next
        self.req_q.set(time_ps, req_next)

        self.pin_req = pin_req
        self.pin_we, self.pin_addr, self.pin_wdata, self.pin_id = pin_we, pin_addr, pin_wdata, pin_id

    # core clock
    def core_edge(self, edge, time_ps):
        timing = self.timing
        core_ok = self.core_sync.edge(time_ps)
        pin_ok = self.core_pin_sync.edge(time_ps)
        crossing_ok = self.crossing_sync.edge(time_ps)
        part_ok = self.part_rst_q
        self.part_rst_q = core_ok

        # bench sample stream
        # The pin gates close at the fall of the raw reset, up to two edges before the logic enters reset.
        beats = self.stimulus.beats
        valid = self.beat_driven_edge is not None and edge > self.beat_driven_edge
        accept = valid and self.tready_q and core_ok and pin_ok
        beat_word = beats[self.beat_index] if valid else None

        # bench output handshake
        send = bool(self.stage) and core_ok and pin_ok and self.m_ready

        if not core_ok:
            self.reset_top()
            self.clear_pick = edge
            self.map = {}
            self.log_settings(edge)
            self.core_side_port(edge, time_ps, core_ok, crossing_ok, None)
        else:
            self.top_edge(edge, time_ps, accept, beat_word, send, crossing_ok)

        for partition in self.partitions:
            partition.edge(edge, not part_ok)

        # bench updates at this edge
        if accept:
            self.accepted.append(edge)
            self.beat_index += 1
            self.beat_driven_edge = None
            if self.beat_index < len(beats):
                self.beat_due = edge + beats[self.beat_index].gap
        if self.beat_driven_edge is None and self.beat_index < len(beats) and edge >= self.beat_due:
            self.beat_driven_edge = edge
        ready = self.stimulus.ready
        while self.ready_index < len(ready) and ready[self.ready_index][0] <= edge:
            self.m_ready = ready[self.ready_index][1]
            self.ready_index += 1

    def read_value(self, addr):
        if addr == 0x0000:
            return ID_VALUE, True
        if addr == 0x0002:
            clear_busy = self.clear_wait or self.clear_start_q or self.map_clear_busy_now
            status = self.swap_pending | int(clear_busy) << 1
            status |= self.flush_run << 2 | int(self.beat != 0 or self.pad) << 3
            return status, True
        if addr == 0x0003:
            return self.noise_thr, True
        if addr == 0x0004:
            return self.gain, True
        if addr == 0x0005:
            return self.smooth, True
        if addr == 0x0006:
            return self.notch, True
        if addr == 0x0008:
            return self.records_count, True
        if addr == 0x0009:
            return self.drops_count, True
        if addr == 0x000A:
            return self.frame_errors, True
        if addr == 0x000B:
            return self.flushes, True
        if addr == 0x000C:
            return self.map_hi, True
        if 0x0100 <= addr <= 0x013F:
            value = self.shadow[addr & 63]
            return (0, False) if value is None else (value, True)
        return 0, True

    def core_side_port(self, edge, time_ps, core_ok, crossing_ok, top):
        """Core side of the register crossing; top holds the register block's answers."""
        req_q = self.req_q.before(time_ps)
        we, addr, wdata, access_id = self.front.before(time_ps)
        core_ack = self.core_ack_value
        access_start = self.req_sync and not core_ack and not self.issued and core_ok and not self.map_wait
        map_read_start = access_start and not we and (addr >> 12) == 1
        map_return = top is not None and top['map_return']
        access_done = (access_start and not map_read_start) or map_return
        rdata = None
        if access_start:
            access = self.stimulus.regs[access_id]
            access.performed = edge
            if we:
                top['write'] = (addr, wdata)
            elif map_read_start:
                top['map_read'] = addr & 0xFFF
            else:
                rdata, known = self.read_value(addr)
                access.known = known
        if map_return:
            rdata = self.map_read_value & 0xFFFFFFFF

        if not crossing_ok:
            ack_next = 0
        elif not self.req_sync:
            ack_next = 0
        elif access_done and (access_start or self.issued):
            ack_next = 1
        else:
            ack_next = core_ack
        if not crossing_ok or not core_ok:
            issued_next = 0
        elif access_done:
            issued_next = 0
        elif access_start:
            issued_next = 1
        else:
            issued_next = self.issued
        if access_done and (access_start or self.issued):
            self.core_rdata.set(time_ps, rdata if rdata is not None else 0)
        self.core_ack_value = ack_next
        self.core_ack.set(time_ps, ack_next)
        self.issued = issued_next

        if not crossing_ok:
            self.req_meta, self.req_sync = 0, 0
        else:
            self.req_sync = self.req_meta
            self.req_meta = req_q

    def top_edge(self, edge, time_ps, accept, beat_word, send, crossing_ok):
        timing = self.timing
        partitions = self.partitions

        # map controller state as after the previous edge
        clear_active = (self.clear_pick is not None
                        and edge - 1 <= self.clear_pick + timing.MAP_CLEAR_CYCLES - 1)
        clear_pending = 'clear' in self.map_pending
        map_clear_busy = clear_pending or clear_active
        self.map_clear_busy_now = map_clear_busy
        update_busy = any(isinstance(source, int) for source in self.map_pending)
        update_busy = update_busy or edge - 1 <= self.map_update_busy_until
        map_hold = self.map_hold

        # distributor decisions
        tlast = beat_word.last if beat_word else 0
        take_real = accept and not self.discard
        take = take_real or self.pad
        last_beat = self.beat == GROUP_BEATS - 1
        early = take_real and tlast and not last_beat
        missing = take_real and not tlast and last_beat
        group_end = take and last_beat
        group_start = take_real and self.beat == 0
        flush_end_now = self.flush_run and all(
            self.flush_seen[p] or self.flush_done_q[p] for p in range(PARTITIONS))
        clear_cmd_ok = (self.clear_cmd_q and not self.clear_wait and not self.clear_start_q
                        and not map_clear_busy)
        flush_now = (self.armed and not accept and self.idle == timing.FLUSH_IDLE - 1
                     and not self.flush_run and not clear_cmd_ok and not self.clear_wait
                     and not self.clear_start_q and not map_hold)
        pad_next = (self.pad and not last_beat) or early
        clear_start_now = (clear_cmd_ok or self.clear_wait) and not self.flush_run and not pad_next
        flush_next = flush_now or (self.flush_run and not flush_end_now)
        clear_wait_next = (self.clear_wait or clear_cmd_ok) and not clear_start_now
        tready_next = not (pad_next or flush_next or clear_wait_next or clear_start_now
                           or self.clear_start_q or map_hold)

        # register access, on the state before this edge
        top = {'map_return': self.read_done_edge == edge - 1 and self.map_wait}
        self.core_side_port(edge, time_ps, True, crossing_ok, top)

        # deal
        if group_start and (self.swap_pending or self.swap_cmd_q):
            self.active = list(self.shadow)
            self.events.append((edge, 'swap'))
        if take:
            part = self.beat % PARTITIONS
            pulse = self.beat // PARTITIONS
            if self.pad:
                payload = (0, 0, pulse == 0, 0)
            else:
                payload = (beat_word.data, self.active[pulse], pulse == 0, beat_word.user)
            partitions[part].schedule(edge + timing.D_SMP, 'sample', payload)
        if group_end:
            good = not self.bad and not missing
            for partition in partitions:
                delay = timing.LAST_END_DELAY if partition.number == PARTITIONS - 1 else 0
                partition.schedule(edge + timing.D_SMP + delay, 'end', good)
            self.events.append((edge, 'group_end' if good else 'bad_group'))
        if flush_now:
            for partition in partitions:
                partition.schedule(edge + timing.D_SMP, 'flush')
            self.events.append((edge, 'flush'))
        if early or missing:
            self.events.append((edge, 'early_tlast' if early else 'missing_tlast'))

        # distributor state
        swap_cmd_old = self.swap_cmd_q
        frame_error_old = self.frame_error_q
        flush_event_old = self.flush_event_q
        flush_done_old = self.flush_done_q
        clear_start_old = self.clear_start_q
        self.tready_q = int(tready_next)
        self.pad = int(pad_next)
        self.clear_wait = int(clear_wait_next)
        self.clear_start_q = int(clear_start_now)
        self.frame_error_q = int(early or missing)
        self.flush_event_q = int(flush_now)
        self.flush_done_q = [int(partitions[p].flush_done_after(edge - 1)) for p in range(PARTITIONS)]
        if take:
            self.beat = (self.beat + 1) % GROUP_BEATS
        if group_end:
            self.bad = 0
        elif early:
            self.bad = 1
        if missing:
            self.discard = 1
        elif accept and tlast:
            self.discard = 0
        if group_end:
            self.armed = 1
        elif flush_now or group_start:
            self.armed = 0
        if accept or group_end:
            self.idle = 0
        elif self.idle != timing.FLUSH_IDLE - 1:
            self.idle += 1
        if flush_now:
            self.flush_run = 1
            self.flush_seen = [0] * PARTITIONS
        else:
            if flush_end_now:
                self.flush_run = 0
                self.events.append((edge, 'flush_done'))
            self.flush_seen = [int(self.flush_seen[p] or flush_done_old[p]) for p in range(PARTITIONS)]
        self.swap_pending = int((self.swap_pending or swap_cmd_old) and not group_start)
        if self.win_write_q is not None:
            index, value = self.win_write_q
            self.shadow[index] = value

        # register block
        write = top.get('write')
        self.swap_cmd_q = 0
        self.clear_cmd_q = 0
        self.win_write_q = None
        if write:
            addr, wdata = write
            if addr == 0x0001:
                self.swap_cmd_q = wdata & 1
                self.clear_cmd_q = wdata >> 1 & 1
            elif addr == 0x0003:
                self.noise_thr = wdata & 0xFF
            elif addr == 0x0004:
                self.gain = wdata & 0xFF
            elif addr == 0x0005:
                self.smooth = wdata & 0x7
            elif addr == 0x0006:
                self.notch = wdata & 0xF
            elif 0x0100 <= addr <= 0x013F:
                self.win_write_q = (addr & 63, wdata & 0xFFFF)
        written = write[0] if write else None
        self.records_count = 0 if written == 0x0008 else (self.records_count + self.written_q) & 0xFFFFFFFF
        self.drops_count = 0 if written == 0x0009 else (self.drops_count + self.dropped_q) & 0xFFFFFFFF
        self.frame_errors = 0 if written == 0x000A else (self.frame_errors + frame_error_old) & 0xFFFFFFFF
        self.flushes = 0 if written == 0x000B else (self.flushes + flush_event_old) & 0xFFFFFFFF
        if top['map_return']:
            self.map_wait = 0
            self.map_hi = (self.map_read_value >> 32) & 0x3F | (self.map_read_value >> 38 & 1) << 6
        if 'map_read' in top:
            self.map_wait = 1
        self.log_settings(edge)

        # clutter map controller
        free = edge >= self.map_busy_until and not (
            clear_active and edge - 1 < self.clear_pick + timing.MAP_CLEAR_CYCLES - 1)
        if free and self.map_pending:
            self.map_start(edge, self.map_pending.pop(0))
        arrivals = [p for p in range(PARTITIONS) if partitions[p].cm_req_after(edge - timing.CM_ARRIVE)]
        if 'map_read' in top:
            arrivals.append(('read', top['map_read']))
        if clear_start_old:
            arrivals.append('clear')
        self.map_pending.extend(arrivals)
        for source in arrivals:
            if isinstance(source, int):
                self.map_log.append((edge, 'arrive', source, self.cm_pending_data[source].cell))
            elif source == 'clear':
                self.map_log.append((edge, 'arrive', source, None))
        self.map_hold = int(clear_start_old or (map_hold and (map_clear_busy or update_busy)))

        self.moment_edge(edge)
        self.output_edge(edge, send)

    def map_start(self, edge, source):
        timing = self.timing
        if source == 'clear':
            self.clear_pick = edge
            self.map = {}
            self.map_busy_until = edge + timing.MAP_CLEAR_CYCLES
            self.events.append((edge, 'map_clear'))
        elif isinstance(source, tuple):
            cell = source[1]
            flag, power = self.map.get(cell, (0, 0))
            self.map_read_value = flag << 38 | power
            self.read_done_edge = edge + timing.MAP_READ_RETURN - 1
            self.map_busy_until = edge + timing.MAP_READ_CYCLES
        else:
            block = self.cm_pending_data[source]
            settings = block.settings
            entry = self.map.get(block.cell, (0, 0))
            flag, power = arith.map_update(entry, block.power, block.noise, settings['gain'], settings['smooth'])
            self.map[block.cell] = (flag, power)
            self.map_log.append((edge, 'update', source, block.cell))
            self.partitions[source].schedule(edge + timing.CM_DONE_TO_PART, 'cm_done', flag)
            self.map_busy_until = edge + timing.MAP_UPDATE_CYCLES
            self.map_update_busy_until = edge + timing.MAP_UPDATE_CYCLES - 1

    def moment_edge(self, edge):
        timing = self.timing
        partition = self.partitions[self.next_partition]
        if partition.res_valid and partition.res_rise is not None:
            earliest = partition.res_rise + timing.MOMENT_TAKE_DELAY
            if self.last_take is not None:
                earliest = max(earliest, self.last_take + timing.MOMENT_SPACING)
            if edge >= earliest:
                result = partition.result()
                result['take'] = edge
                partition.schedule(edge + timing.TAKE_TO_PART, 'take')
                self.moment_jobs.append((edge + timing.MOMENT_RESULT, result))
                self.last_take = edge
                self.next_partition = (self.next_partition + 1) % PARTITIONS

    def output_edge(self, edge, send):
        # formatter, on mom_valid as after the previous edge
        write = self.second_beat
        self.second_beat = None
        mom = None
        if self.moment_jobs and self.moment_jobs[0][0] == edge - 1:
            mom = self.moment_jobs.popleft()[1]
        accept = False
        if mom is not None:
            accept = len(self.fifo) < FIFO_DEPTH - 1
            gate = arith.moments(mom)
            mom.update(gate)
            first, second = arith.record_beats(mom, gate, self.sequence)
            mom['sequence'] = self.sequence
            mom['dropped'] = not accept
            mom['write'] = edge
            self.gates.append(mom)
            self.sequence = (self.sequence + 1) & 0xFFFF
            if accept:
                if write is not None:
                    self.warn(f'formatter: two beats at {edge}')
                write = first
                self.second_beat = second
        self.written_q = int(accept)
        self.dropped_q = int(mom is not None and not accept)

        # fifo, reads judged on the registered state
        read_issue = write is None and bool(self.fifo) and len(self.stage) + (self.inflight is not None) < 2
        entering = self.inflight
        self.inflight = None
        if write is not None:
            self.fifo.append(write)
        elif read_issue:
            self.inflight = self.fifo.popleft()

        # output stage
        if send:
            data = self.stage.popleft()
            self.records.append((data, self.out_last, edge))
            self.out_last ^= 1
        if entering is not None:
            self.stage.append(entering)


def simulate(stimulus, cycles, width=16, timing=None):
    return Model(stimulus, width, timing).run(cycles)

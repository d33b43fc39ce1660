# Rengo-IRE reference model

import collections

from rengo_arith import (cordic_angle, echo_term, fit_line, lag_product, neg16, saturate,
                         signed_field, unfold_quadrant, wrap)

# Latencies still open in the specification. The vectors hold for any L_FIT from 40 to
# 400 but follow the echo alignments, so regenerate them with model/gen_cases.py when one
# of those changes. An apply at edge r restarts the Doppler phase at index r + K_DOP, and
# a channel uses its new gain from index r + K_GAIN and its new enable and delay, with the
# start of the fill mask, from index r + K_ENABLE.
L_FIT = 153
# a chirp end is fitted only this many edges or more after the last fitted one
FIT_ENGINE_BUSY = 144
K_DOP = 1
K_GAIN = -1
K_ENABLE = -7

K_FILL = 8
ECHO_CHANNELS = 3
FIT_LIMIT = 4096
CAPTURE_WORDS = 1024

ID_VALUE = 0x49524541
MASK32 = 0xFFFFFFFF

# Register offsets
ID = 0x000
CONFIG = 0x004
CTRL = 0x008
APPLY = 0x00C
STATUS = 0x010
CAP_CTRL = 0x014
TIMESTAMP = 0x018
NCO_FREQ = 0x020
NCO_SLOPE = 0x024
NCO_PHASE = 0x028
FREQ_OFFSET = 0x02C
SLOPE_OFFSET = 0x030
START_DELAY = 0x034
DRIFT = 0x038
CHIP_LENGTH = 0x03C
CODE_LENGTH = 0x040
ENV_RATE = 0x044
DIRECT_GAIN = 0x048
CH_ENABLE = 0x04C
LOOP_GAIN = 0x050
RES_START_TIME = 0x080
RES_START_FREQ = 0x084
RES_SLOPE = 0x088
RES_INFO = 0x08C
SINE_BASE = 0x0400
ENVELOPE_BASE = 0x0800
CODE_BASE = 0x0C00
CAPTURE_BASE = 0x1000

CTRL_EST_EN = 1
CTRL_SYN_EN = 2
CTRL_LOOP_EN = 4
CTRL_PMCW = 8

STATUS_SNAP_OVERRUN = 1
STATUS_FIT_DROPPED = 2
STATUS_CAP_DONE = 4
STATUS_CAP_BUSY = 8
STATUS_FIT_BUSY = 16
STATUS_RUNNING = 32


def channel_delay(k):
    return 0x100 + 0x20 * k


def channel_doppler(k):
    return 0x104 + 0x20 * k


def channel_gain(k):
    return 0x108 + 0x20 * k


def shadow_widths(channels):
    widths = {
        NCO_FREQ: 32, NCO_SLOPE: 32, NCO_PHASE: 32, FREQ_OFFSET: 32, SLOPE_OFFSET: 32,
        START_DELAY: 16, DRIFT: 16, CHIP_LENGTH: 16, CODE_LENGTH: 13, ENV_RATE: 16,
        DIRECT_GAIN: 16, CH_ENABLE: channels,
    }
    for k in range(channels):
        widths[channel_delay(k)] = 9
        widths[channel_doppler(k)] = 32
        widths[channel_gain(k)] = 12
    return widths


class ModelError(Exception):
    pass


class EchoChannel:
    """One echo channel, evaluated per output index c."""

    def __init__(self):
        self.enable = False
        self.delay = 1
        self.mask_until = 0
        self.gain = 0
        self.step = 0
        self.phase = 0
        self.scheduled = (False, 1)
        self.enable_changes = collections.deque()
        self.gain_changes = collections.deque()
        self.doppler_changes = collections.deque()

    def schedule(self, apply_edge, enable, delay, step, gain):
        restart = enable and (not self.scheduled[0] or delay != self.scheduled[1])
        self.scheduled = (enable, delay)
        mask_until = apply_edge + delay + K_FILL if restart else None
        self.enable_changes.append((apply_edge + K_ENABLE, enable, delay, mask_until))
        self.gain_changes.append((apply_edge + K_GAIN, gain))
        self.doppler_changes.append((apply_edge + K_DOP, step, restart))

    def output(self, c, aggressor):
        # take each setting at its own first index
        while self.enable_changes and self.enable_changes[0][0] <= c:
            _, self.enable, self.delay, mask_until = self.enable_changes.popleft()
            if mask_until is not None:
                self.mask_until = mask_until
        while self.gain_changes and self.gain_changes[0][0] <= c:
            self.gain = self.gain_changes.popleft()[1]

        # advance the Doppler phase, restarting at r + K_DOP
        self.phase = (self.phase + self.step) & MASK32
        while self.doppler_changes and self.doppler_changes[0][0] <= c:
            _, step, restart = self.doppler_changes.popleft()
            if restart:
                self.phase = 0
            self.step = step
        if not self.enable:
            self.phase = 0
            return 0, 0
        if c < self.mask_until:
            return 0, 0
        sample_i, sample_q = aggressor(c - self.delay)
        return echo_term(sample_i, sample_q, self.phase, self.gain)


class RengoModel:
    """Cycle model of the clk_smp domain, stepped one rising edge at a time."""

    def __init__(self, channels=ECHO_CHANNELS, fit_latency=None, suppress_error_at=None):
        self.channels = channels
        self.fit_latency = L_FIT if fit_latency is None else fit_latency
        self.suppress_error_at = suppress_error_at
        self.widths = shadow_widths(channels)
        self.edge = -1
        self.timestamp_base = 0

        # register file
        self._pending_host = None
        self._capture_busy_before = False
        self.ctrl = 0
        self.arm = False
        self.arm_hit = False
        self.commit_pending = False
        self.shadow = {address: 0 for address in self.widths}
        self.active = dict(self.shadow)
        self.loop_gain = 0
        self.status = 0
        self.snapshot = (0, 0, 0, 0)
        self.frozen = None
        self.sine = [None] * 256
        self.envelope = [None] * 256
        self.code = [None] * 256

        # capture
        self.capture = [None] * CAPTURE_WORDS
        self.capture_state = "idle"
        self.capture_count = 0

        # input and estimator
        self.last_sample = (0, 0, 0)
        self.seen_start = False
        self.chirp_index = 0
        self.chirp_start_time = 0
        self.sums = [0, 0, 0, 0, 0]
        self.fit_busy_until = None
        self.fit_accept_from = 0
        self.fit_result = None
        self.publish_queue = []

        # NCO
        self.running = False
        self.nco = [0, 0, 0, 0]
        self.position = 0
        self.chip_count = 0
        self.chip = 0
        self.pending_restart = None
        self.sync_to_schedule = None
        self.current_delay = 0
        self.fresh_delay = True

        # per-edge histories, index = edge
        self.frequency = []
        self.product_valid = []
        self.error = []
        self.nco_history = []
        self.ctrl_history = []
        self.gain_history = []
        self.direct_gain_history = []
        self.aggressor_i = []
        self.aggressor_q = []
        self.running_history = []
        self.sync_history = []
        self.restart_history = []
        self.echo = [EchoChannel() for _ in range(channels)]

    # host access

    def _decode(self, write, address):
        """Return the access kind and whether it gets ERROR, from the state after the last edge."""
        address &= 0x1FFF
        if address >= CAPTURE_BASE:
            return "capture", write or self.capture_state != "idle"
        if address >= SINE_BASE:
            return "table", bool(self.ctrl & CTRL_SYN_EN)
        return "register", False

    def peek(self, address):
        """Return a register or table word as a read would, without side effects."""
        kind, error = self._decode(False, address)
        if error:
            return None
        if kind == "capture":
            word = self.capture[(address - CAPTURE_BASE) >> 2]
            if word is None:
                raise ModelError("capture word 0x%x read before it was written" % address)
            return word
        if kind == "table":
            return self._table_read(address)
        return self._register_read(address)

    def _table_read(self, address):
        index = (address >> 2) & 255
        table = (self.sine, self.envelope, self.code)[(address - SINE_BASE) >> 10]
        if table[index] is None:
            raise ModelError("table word 0x%x read before it was written" % address)
        return table[index]

    def _register_read(self, address):
        if address == ID:
            return ID_VALUE
        if address == CONFIG:
            return self.channels
        if address == CTRL:
            return self.ctrl
        if address == APPLY:
            return int(self.arm)
        if address == STATUS:
            value = self.status
            if self.capture_state != "idle":
                value |= STATUS_CAP_BUSY
            if self.fit_busy_until is not None:
                value |= STATUS_FIT_BUSY
            if self.running:
                value |= STATUS_RUNNING
            return value
        if address == CAP_CTRL:
            return int(self.capture_state != "idle")
        if address == TIMESTAMP:
            return (self.timestamp_base + self.edge) & MASK32
        if address == LOOP_GAIN:
            return self.loop_gain
        if address in self.shadow:
            return self.shadow[address]
        if RES_START_TIME <= address <= RES_INFO:
            snapshot = self.frozen if self.frozen is not None else self.snapshot
            return snapshot[(address - RES_START_TIME) >> 2]
        return 0

    def host_access(self, write, address, data=0):
        """Start one host transfer at the next edge; return (ok, read data before that edge)."""
        address &= 0x1FFC
        kind, error = self._decode(write, address)
        self._pending_host = (write, address, data & MASK32, kind, error)
        if error:
            return False, None
        if write:
            return True, None
        return True, self.peek(address)

    def _host_read_effects(self, address):
        if address == RES_START_TIME:
            self.frozen = self.snapshot
        elif address == RES_INFO:
            self.frozen = None

    def _host_write_effects(self, address, data, kind, events):
        if kind == "table":
            index = (address >> 2) & 255
            table_number = (address - SINE_BASE) >> 10
            if table_number == 1:
                data &= 0xFFFF
            (self.sine, self.envelope, self.code)[table_number][index] = data
            return
        if address == CTRL:
            self.ctrl = data & 15
            if not self.ctrl & CTRL_EST_EN:
                self.seen_start = False
        elif address == APPLY:
            # an ARM written with COMMIT stays pending for the next taken sync
            if data & 2:
                self.commit_pending = True
            if data & 1:
                self.arm = True
            elif data & 2:
                self.arm = False
        elif address == STATUS:
            self.status &= ~(data & 7)
            self.status |= events
        elif address == CAP_CTRL:
            if data & 1 and not self._capture_busy_before:
                self.capture_state = "armed"
        elif address == LOOP_GAIN:
            self.loop_gain = data & 0xFFFFFF
        elif address in self.shadow:
            self.shadow[address] = data & ((1 << self.widths[address]) - 1)

    # datapath

    def aggressor(self, c):
        if c < 0:
            return 0, 0
        return self.aggressor_i[c], self.aggressor_q[c]

    def step(self, sync=0, valid=0, iq=0):
        """Advance one clk_smp edge; return (dac_valid, dac_iq) after it."""
        self.edge += 1
        t = self.edge
        host = self._pending_host
        self._pending_host = None
        self._capture_busy_before = self.capture_state != "idle"
        ctrl = self.ctrl
        events = 0

        # host reads that freeze or release the snapshot act before this edge's update
        if host is not None and not host[0] and not host[4] and host[3] == "register":
            self._host_read_effects(host[1])

        # input register and lag product
        sample_i = signed_field(iq, 0, 12)
        sample_q = signed_field(iq, 12, 12)
        valid = 1 if valid else 0
        taken_sync = 1 if (sync and valid) else 0
        last_i, last_q, last_valid = self.last_sample
        estimating = bool(ctrl & CTRL_EST_EN)
        product_valid = (valid and last_valid and estimating and self.seen_start
                         and not taken_sync)
        product_real, product_imag = lag_product(sample_i, sample_q, last_i, last_q)
        self.frequency.append(cordic_angle(product_real, product_imag))
        self.product_valid.append(bool(product_valid))
        self.sync_history.append(bool(taken_sync))
        self.last_sample = (sample_i, sample_q, valid)

        # linear fit sums, n counted from the chirp's sync sample
        self.chirp_index = 0 if taken_sync else self.chirp_index + 1
        if product_valid and self.chirp_index < FIT_LIMIT:
            frequency = self.frequency[t]
            n = self.chirp_index
            self.sums[0] += 1
            self.sums[1] += n
            self.sums[2] += n * n
            self.sums[3] += frequency
            self.sums[4] += n * frequency

        # fit engine completion
        while self.publish_queue and self.publish_queue[0][0] == t:
            events |= self._publish(self.publish_queue.pop(0)[1])
        if self.fit_busy_until == t:
            self.fit_busy_until = None

        # chirp end and start
        if taken_sync and estimating:
            if self.seen_start:
                if self.fit_busy_until is not None and t < self.fit_accept_from:
                    events |= STATUS_FIT_DROPPED
                else:
                    valid_fit, start, slope = fit_line(*self.sums)
                    self.fit_result = (valid_fit, self.chirp_start_time, start, slope,
                                       self.sums[0])
                    self.publish_queue.append((t + self.fit_latency, self.fit_result))
                    self.fit_busy_until = t + self.fit_latency
                    self.fit_accept_from = t + FIT_ENGINE_BUSY
            self.seen_start = True
            self.sums = [0, 0, 0, 0, 0]
            self.chirp_start_time = (self.timestamp_base + t) & MASK32

        # capture
        if self.capture_state == "armed" and taken_sync:
            self.capture_state = "running"
            self.capture_count = 0
        if self.capture_state == "running" and valid:
            self.capture[self.capture_count] = (taken_sync << 24) | (iq & 0xFFFFFF)
            self.capture_count += 1
            if self.capture_count == CAPTURE_WORDS:
                self.capture_state = "idle"
                events |= STATUS_CAP_DONE

        # arm taken by a sync that entered after the edge that set it
        arm_hit_now = self.arm and taken_sync

        # NCO
        self._step_nco(t, ctrl)
        self._aggressor_sample(t, ctrl)

        # echo channels and combiner for index t - 11
        output = self._combine(t - 11)

        # apply of the shadow set
        if self.arm_hit or self.commit_pending:
            self._apply(t)
            if self.arm_hit:
                self.arm = False
        self.arm_hit = arm_hit_now
        self.commit_pending = False

        # restart for the sync of the last edge, after its apply
        if self.sync_to_schedule is not None and self.ctrl & CTRL_SYN_EN:
            self._schedule_restart(self.sync_to_schedule)
        self.sync_to_schedule = None
        if taken_sync and ctrl & CTRL_SYN_EN:
            self.pending_restart = None
            self.sync_to_schedule = t

        # status events and host writes
        self.status |= events
        if host is not None and host[0] and not host[4]:
            self._host_write_effects(host[1], host[2], host[3], events)

        # histories of the values after this edge
        self.ctrl_history.append(self.ctrl)
        self.gain_history.append(self.loop_gain)
        self.direct_gain_history.append(self.active[DIRECT_GAIN])
        self.nco_history.append((self.nco[1], self.nco[3], self.running))
        return output

    def _publish(self, result):
        valid_fit, start_time, start, slope, count = result
        old_time, old_start, old_slope, _ = self.snapshot
        info = count & 0x1FFF
        if valid_fit:
            new = (start_time, start & MASK32, slope & MASK32, info)
        else:
            new = (old_time, old_start, old_slope, info | (1 << 31))
        if self.frozen is not None:
            frozen = list(self.frozen)
            frozen[3] |= 1 << 30
            self.frozen = tuple(frozen)
            self.snapshot = self.frozen
            return STATUS_SNAP_OVERRUN
        self.snapshot = new
        return 0

    def _apply(self, r):
        new = dict(self.shadow)
        self.active = new
        self.fresh_delay = True
        for k, channel in enumerate(self.echo):
            delay = min(max(new[channel_delay(k)], 1), 256)
            channel.schedule(r, bool(new[CH_ENABLE] >> k & 1), delay,
                             new[channel_doppler(k)], new[channel_gain(k)])

    def _schedule_restart(self, t):
        if self.fresh_delay:
            delay = self.active[START_DELAY]
            self.fresh_delay = False
        else:
            delay = self.current_delay
        drift = wrap(self.active[DRIFT], 16)
        self.current_delay = min(max(delay + drift, 0), 65535)
        self.pending_restart = t + 10 + delay

    def _correction(self, c):
        t = c - 12
        if t < 0:
            return 0, 0, 0
        freq, offset, running = self.nco_history[t + 8]
        error = 0
        if (self.product_valid[t] and self.ctrl_history[t + 8] & CTRL_LOOP_EN and running
                and t != self.suppress_error_at):
            error = wrap(self.frequency[t] + (offset >> 16) - (freq >> 16), 16)
        self.error.append((t, error))
        gains = self.gain_history[t + 8]
        phase_gain, frequency_gain, slope_gain = gains & 255, gains >> 8 & 255, gains >> 16 & 255
        return ((error * slope_gain) & MASK32, ((error * frequency_gain) << 4) & MASK32,
                ((error * phase_gain) << 8) & MASK32)

    def _step_nco(self, c, ctrl):
        active = self.active
        correction_slope, correction_freq, correction_phase = self._correction(c)
        self.restart_history.append(False)
        if not ctrl & CTRL_SYN_EN:
            self.running = False
            self.nco = [0, 0, 0, 0]
            self.position = self.chip_count = self.chip = 0
            self.pending_restart = None
            self.sync_to_schedule = None
            self.fresh_delay = True
            return
        if self.pending_restart == c:
            self.restart_history[c] = True
            self.pending_restart = None
            self.running = True
            self.nco = [active[NCO_SLOPE], active[NCO_FREQ], active[NCO_PHASE], active[FREQ_OFFSET]]
            self.position = self.chip_count = self.chip = 0
            return
        if not self.running:
            return
        slope, freq, phase, offset = self.nco
        self.nco = [(slope + correction_slope) & MASK32,
                    (freq + slope + correction_freq) & MASK32,
                    (phase + freq + correction_phase) & MASK32,
                    (offset + active[SLOPE_OFFSET]) & MASK32]
        self.position = min(self.position + active[ENV_RATE], (1 << 24) - 1)
        chip_length = max(active[CHIP_LENGTH], 1)
        code_length = active[CODE_LENGTH] or 8192
        # a count past a lowered length wraps at once instead of running to 65535
        if self.chip_count + 1 >= chip_length:
            self.chip_count = 0
            self.chip = 0 if self.chip + 1 >= code_length else self.chip + 1
        else:
            self.chip_count += 1

    def _aggressor_sample(self, c, ctrl):
        self.running_history.append(self.running)
        if not self.running:
            self.aggressor_i.append(0)
            self.aggressor_q.append(0)
            return
        phase = self.nco[2]
        word = self.sine[(phase >> 22) & 255]
        envelope = self.envelope[self.position >> 16]
        if word is None or envelope is None:
            raise ModelError("synthesizer table read before it was written, edge %d" % c)
        value_i, value_q = unfold_quadrant(phase >> 30, signed_field(word, 16, 16),
                                           signed_field(word, 0, 16), neg16)
        if ctrl & CTRL_PMCW:
            code_word = self.code[self.chip >> 5]
            if code_word is None:
                raise ModelError("code word read before it was written, edge %d" % c)
            if code_word >> (self.chip & 31) & 1:
                value_i, value_q = neg16(value_i), neg16(value_q)
        self.aggressor_i.append((value_i * envelope) >> 16)
        self.aggressor_q.append((value_q * envelope) >> 16)

    def _combine(self, c):
        if c < 0:
            return 0, 0
        total_i, total_q = 0, 0
        for channel in self.echo:
            echo_i, echo_q = channel.output(c, self.aggressor)
            total_i += echo_i
            total_q += echo_q
        direct_gain = self.direct_gain_history[c + 8]
        out_i = saturate(((self.aggressor_i[c] * direct_gain) >> 15) + total_i, 16)
        out_q = saturate(((self.aggressor_q[c] * direct_gain) >> 15) + total_q, 16)
        return int(self.running_history[c]), ((out_q & 0xFFFF) << 16) | (out_i & 0xFFFF)

"""Preamble detector and estimators, bit-true and cycle-true to brx_detect.

We keep the decimated samples of the current acquisition, form the eight-period
running sum, correlate it with a ternary reference period, search the peak, and
run the same integer CORDIC sequence as the RTL for the frequency, timing and
phase estimates. Detector.run steps the sequencer one clk_rx_d2 cycle at a time.
The peak search also correlates the first period of the best metric's window as
its samples leave the sum, and holds the peak once that period is preamble.
"""

import math

import numpy as np

# Reference period, written by detect_taps.py: eight phases for the estimators,
# four phases (one term a tap) for the correlator
TAP_I = (-1, 0, 1, 1, 1, 0, -1, -1, -1, 0, 1, 1, 1, 0, 0, 0,
         1, 1, 1, 0, -1, -1, -1, 0, 1, 1, 1, 0, -1, -1, -1, -1)
TAP_Q = (-1, -1, -1, 0, 1, 1, 1, 0, -1, -1, -1, 0, 1, 1, 1, 1,
         1, 0, -1, -1, -1, 0, 1, 1, 1, 0, -1, -1, -1, 0, 0, 0)

CORRELATOR_I = (0, 0, 1, 1, 0, 0, -1, -1, 0, 0, 1, 1, 0, 0, 0, 0,
                0, 1, 1, 0, 0, -1, -1, 0, 0, 1, 1, 0, 0, -1, -1, -1)
CORRELATOR_Q = (-1, -1, 0, 0, 1, 1, 0, 0, -1, -1, 0, 0, 1, 1, 1, 1,
                1, 0, 0, -1, -1, 0, 0, 1, 1, 0, 0, -1, -1, 0, 0, 0)

PERIOD = 32
PERIODS = 8
DEPTH = PERIOD * PERIODS
SAMPLE_SHIFT = 7          # x (raw x 16) to 9 bits before the running sum
TAP_SHIFT = 5             # 12-bit running sum to the 7-bit correlator input
ESTIMATE_SHIFT = 4        # x to raw units in the per-period correlations
CONFIRM_SAMPLES = 34      # metric samples seen past a peak before it is confirmed
ESTIMATE_PERIODS = 6
THRESHOLD_RESET = 0x0F00  # DETECT_THRESHOLD after reset

# Peak search, counted in metrics after the best one (the RTL's since)
LEAVING_LEAD = 8          # the sample leaving the sum with a metric is 8 samples newer than the metric's own
ANCHOR_LAST = PERIOD - 1 - LEAVING_LEAD   # count at which tap 31 of the first period is added
ANCHOR_CHECK = ANCHOR_LAST + 2            # count at which the anchor is decided
LATER_FROM = ANCHOR_CHECK + 1             # first count at which a later metric may take an open best
ANCHOR_LIMIT = (3, 4)     # the anchor's limit is metric >> 3 plus metric >> 4, 3/16 of it

# Pipeline and schedule, in clk_rx_d2 cycles
METRIC_DELAY = 10         # sample accepted in cycle c -> its metric is presented in cycle c + 10
ESTIMATE_CYCLES = 283     # first ESTIMATE cycle -> first cycle with est_valid high
LATE_CHECK_CYCLE = ESTIMATE_CYCLES - 2
LATE_MARGIN = 14          # est_start must lead rep_index by at least this many raw samples

# CORDIC
CORDIC_WIDTH = 24
ANGLE_WIDTH = 19          # z register; a circular angle of 2^19 is one turn
LINEAR_FRACTION = 17      # z fraction bits in linear modes
CORDIC_ITERATIONS = 18
ATAN = tuple(int(round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** ANGLE_WIDTH))
             for i in range(CORDIC_ITERATIONS))
SCALE_FREQUENCY = int(round(2 ** LINEAR_FRACTION * 128 / 70))
SCALE_SIXTH = int(round(2 ** LINEAR_FRACTION / 6))

# Calibration, from detect_taps.py --calibrate
TIMING_OFFSET = -130558        # 1/256 raw sample, added to the peak's raw index
PHASE_OFFSET = -256            # 2 pi / 2^20, added to the phase at est_start
CENTRE_OFFSET = 191            # raw samples from the mean period centre to the peak

STATE_IDLE, STATE_ACQUIRE, STATE_ESTIMATE, STATE_DETECT = 0, 1, 2, 3


def wrap(value, bits):
    """Two's complement wrap to a signed value of the given width."""
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def session_metrics(x_i, x_q):
    """Correlation and metric for every sample of one acquisition (numpy int64 arrays).

    The RTL's tap line holds stale sums for the first 31 samples; the model uses zero
    there, which only matters for metrics that the peak search never accepts.
    """
    t_i = np.asarray(x_i, np.int64) >> SAMPLE_SHIFT
    t_q = np.asarray(x_q, np.int64) >> SAMPLE_SHIFT
    n = len(t_i)
    s_i = np.zeros(n, np.int64)
    s_q = np.zeros(n, np.int64)
    for k in range(PERIODS):
        lag = PERIOD * k
        if lag < n:
            s_i[lag:] += t_i[:n - lag]
            s_q[lag:] += t_q[:n - lag]
    c_i = s_i >> TAP_SHIFT
    c_q = s_q >> TAP_SHIFT
    p_i = np.array(CORRELATOR_I, np.int64)
    p_q = np.array(CORRELATOR_Q, np.int64)
    real = np.zeros(n, np.int64)
    imag = np.zeros(n, np.int64)
    for j in range(PERIOD):
        lag = PERIOD - 1 - j
        a_i = np.zeros(n, np.int64)
        a_q = np.zeros(n, np.int64)
        if lag < n:
            a_i[lag:] = c_i[:n - lag]
            a_q[lag:] = c_q[:n - lag]
        real += p_i[j] * a_i + p_q[j] * a_q
        imag += p_i[j] * a_q - p_q[j] * a_i
    return real, imag, magnitude(real, imag)


def magnitude(real, imag):
    """M = max(7L + 6S, 9L + 2S) of the larger and smaller of |Re C| and |Im C|, 8.94 to 9.22 |C|."""
    big = np.maximum(np.abs(real), np.abs(imag))
    small = np.minimum(np.abs(real), np.abs(imag))
    return np.maximum(7 * big + 6 * small, 9 * big + 2 * small)


def leaving_sample(samples_i, samples_q, s):
    """x >> 7 of the sample that leaves the running sum as metric s reaches the peak search."""
    k = s + LEAVING_LEAD - DEPTH
    if k < 0:
        return 0, 0
    return int(samples_i[k]) >> SAMPLE_SHIFT, int(samples_q[k]) >> SAMPLE_SHIFT


class PeakSearch:
    """The peak search of brx_detect_peak, one accepted metric at a time.

    While a best metric is open, the first period of its window leaves the running sum and is
    correlated with the reference (taps 8 to 31). Once that correlation shows the preamble's
    first period, the best is anchored and gives way only to a metric of at least 9/8 of it.
    An open best gives way to a larger metric, and from LATER_FROM on to a rising one of at
    least 3/4 of it, a period later, so that the metric before a best never exceeds it.
    """

    def __init__(self, threshold):
        self.threshold = threshold
        self.best = None
        self.previous = 0

    def _take(self, s, metric):
        self.best = dict(s=s, mag=metric, minus=self.previous, plus=0, anchored=False,
                         floor=metric - (metric >> 2), ceiling=metric + (metric >> 3),
                         limit=(metric >> ANCHOR_LIMIT[0]) + (metric >> ANCHOR_LIMIT[1]))
        self.anchor = (0, 0)

    @staticmethod
    def _term(tap, leaving):
        x_i, x_q = leaving
        return (CORRELATOR_I[tap] * x_i + CORRELATOR_Q[tap] * x_q,
                CORRELATOR_I[tap] * x_q - CORRELATOR_Q[tap] * x_i)

    def step(self, s, metric, leaving):
        """One metric of sample s; True when the best is confirmed."""
        best = self.best
        confirmed = False
        if best is None:
            if s >= DEPTH - 1 and metric > self.threshold:
                self._take(s, metric)
        else:
            since = s - best["s"] - 1
            if best["anchored"]:
                replace = metric >= best["ceiling"]
            else:
                replace = metric > best["mag"] or (since >= LATER_FROM and metric >= best["floor"]
                                                   and metric >= self.previous)
            if replace:
                self._take(s, metric)
            else:
                if since == 0:
                    best["plus"] = metric
                if since <= ANCHOR_LAST:
                    term = self._term(since + LEAVING_LEAD, leaving)
                    self.anchor = (self.anchor[0] + term[0], self.anchor[1] + term[1])
                if since == ANCHOR_CHECK:
                    real, imag = abs(self.anchor[0]), abs(self.anchor[1])
                    best["anchored"] = max(real, imag) + (min(real, imag) >> 1) > best["limit"]
                confirmed = since == CONFIRM_SAMPLES - 1
        self.previous = metric
        return confirmed


def cordic(mode, x, y, z):
    """One CORDIC operation. mode: 'vector', 'rotate' (circular), 'divide', 'multiply' (linear)."""
    circular = mode in ("vector", "rotate")
    vectoring = mode in ("vector", "divide")
    x = wrap(x, CORDIC_WIDTH)
    y = wrap(y, CORDIC_WIDTH)
    z = wrap(z, ANGLE_WIDTH)
    if mode == "vector":
        quarter = 1 << (ANGLE_WIDTH - 2)
        if y >= 0:
            x, y, z = y, -x, z + quarter
        else:
            x, y, z = -y, x, z - quarter
        x, y, z = wrap(x, CORDIC_WIDTH), wrap(y, CORDIC_WIDTH), wrap(z, ANGLE_WIDTH)
    for i in range(CORDIC_ITERATIONS):
        step = ATAN[i] if circular else 1 << (LINEAR_FRACTION - i)
        x_shift = x >> i
        y_shift = y >> i
        flip = (y >= 0) if vectoring else (z < 0)
        if flip:
            x_next = x + y_shift if circular else x
            y_next = y - x_shift
            z_next = z + step
        else:
            x_next = x - y_shift if circular else x
            y_next = y + x_shift
            z_next = z - step
        x = wrap(x_next, CORDIC_WIDTH)
        y = wrap(y_next, CORDIC_WIDTH)
        z = wrap(z_next, ANGLE_WIDTH)
    return x, y, z


def period_correlations(samples_i, samples_q):
    """c_k over consecutive periods of full-precision x (lists of 32 * k samples)."""
    result = []
    for k in range(len(samples_i) // PERIOD):
        real = 0
        imag = 0
        for j in range(PERIOD):
            xi = int(samples_i[k * PERIOD + j]) >> ESTIMATE_SHIFT
            xq = int(samples_q[k * PERIOD + j]) >> ESTIMATE_SHIFT
            real += TAP_I[j] * xi + TAP_Q[j] * xq
            imag += TAP_I[j] * xq - TAP_Q[j] * xi
        result.append((real, imag))
    return result


def estimate(samples_i, samples_q, peak_index, mag_minus, mag_peak, mag_plus):
    """Estimates from x(m0-191) .. x(m0) and the metric around the peak.

    Returns a dict with est_freq, est_phase, est_start, est_tau (unsigned fields as
    the RTL drives them) and the intermediate values used by the unit bench.
    """
    # timing: parabola through the three metrics, divided on the CORDIC
    numerator = mag_plus - mag_minus
    denominator = max(2 * mag_peak - mag_minus - mag_plus, 1)
    _, _, fraction = cordic("divide", denominator << 6, numerator << 5, 0)
    start_fine = wrap((peak_index << 8) + ((fraction + 128) >> 8) + TIMING_OFFSET, 24) & 0xFFFFFF
    est_start = (start_fine >> 10) << 2
    est_tau = start_fine & 0x3FF

    # per-period angles, unwrapped into running sums
    angles = []
    for real, imag in period_correlations(samples_i, samples_q):
        _, _, angle = cordic("vector", real << ESTIMATE_SHIFT, imag << ESTIMATE_SHIFT, 0)
        angles.append(angle)
    unwrapped = 0
    sum_a = 0
    sum_b = 0
    for k in range(1, ESTIMATE_PERIODS):
        unwrapped += wrap(angles[k] - angles[k - 1], ANGLE_WIDTH)
        sum_a += unwrapped
        sum_b += sum_a

    # frequency: least-squares slope (7A - 2B)/35 per period, scaled to the NCO
    slope = 7 * sum_a - 2 * sum_b
    _, product, _ = cordic("multiply", slope >> 1, 0, SCALE_FREQUENCY)
    est_freq = wrap((product + 32) >> 6, 24)

    # phase: mean angle, moved from the centre of the six periods to est_start
    offset = wrap(est_start - peak_index + CENTRE_OFFSET, 16)
    _, mean, _ = cordic("multiply", sum_a << 1, angles[0] << 1, SCALE_SIXTH)
    _, phase, _ = cordic("multiply", est_freq << 5, mean, offset << 8)
    est_phase = ((phase + PHASE_OFFSET + 8) >> 4) & 0xFFFF

    return dict(est_freq=est_freq & 0xFFFFFF, est_phase=est_phase, est_start=est_start & 0xFFFF,
                est_tau=est_tau, angles=angles, fraction=fraction, slope=slope,
                sum_a=sum_a, sum_b=sum_b, offset=offset)


def detect_burst(x_i, x_q, x_index, threshold=THRESHOLD_RESET):
    """Peak search and estimates over one acquisition that starts at x[0] and never closes."""
    real, imag, mag = session_metrics(x_i, x_q)
    search = PeakSearch(threshold)
    for s in range(len(mag) - LEAVING_LEAD):
        if search.step(s, int(mag[s]), leaving_sample(x_i, x_q, s)):
            break
    else:
        return None
    best = search.best
    first = best["s"] - (ESTIMATE_PERIODS * PERIOD - 1)
    peak_index = int(x_index[best["s"]]) & 0xFFFF
    result = estimate(x_i[first:best["s"] + 1], x_q[first:best["s"] + 1],
                      peak_index, best["minus"], best["mag"], best["plus"])
    result.update(est_peak_index=peak_index, est_peak_mag=best["mag"], peak_sample=best["s"])
    return result


class Detector:
    """Cycle model of u_detect on clk_rx_d2."""

    def __init__(self):
        self.state = STATE_IDLE
        self.restart = False
        self.begin = False
        self.est_valid = False
        self.peaks_detected = 0
        self.bursts_abandoned = 0
        self.burst_done_previous = False
        self.watchdog = 0
        self.threshold = 0
        self.act = None
        self.searching = False
        self.confirm = False
        self.estimate_done = False
        self.estimate_late = False
        self.estimate_result = None
        self.estimate_cycle = None
        self.pending = []
        self.events = []
        self.estimates = []

    @staticmethod
    def watchdog_limit(act):
        return 2 * (act["sync_limit"] + 32 * max(act["frame_words"], 1)) + 2048

    def _start_session(self, cfg):
        self.act = dict(cfg)
        self.threshold = cfg["threshold"]
        self.samples_i = []
        self.samples_q = []
        self.base_index = None
        self.pending = []
        self.searching = True
        self.search = PeakSearch(self.threshold)
        self.metrics = {}

    def _metric_of(self, s):
        if s not in self.metrics:
            first = max(0, s - DEPTH - PERIOD)
            _, _, mag = session_metrics(self.samples_i[first:], self.samples_q[first:])
            for k in range(s, len(self.samples_i)):
                self.metrics[k] = int(mag[k - first])
        return self.metrics[s]

    def run(self, inputs, cfg):
        """inputs: dict of per-cycle numpy arrays (x_i, x_q, x_index, x_valid, window_open,
        cfg_enable, burst_done, burst_no_sync, hclk_reset_seen, rep_index).
        cfg: threshold, sync_limit, frame_words (sampled on entry to ACQUIRE).
        Returns per-cycle state and est_valid arrays; events and estimates are kept."""
        cycles = len(inputs["x_valid"])
        state_trace = np.zeros(cycles, np.int64)
        valid_trace = np.zeros(cycles, np.int64)
        for c in range(cycles):
            state_trace[c] = self.state
            valid_trace[c] = self.est_valid
            enable = bool(inputs["cfg_enable"][c])
            window = bool(inputs["window_open"][c])
            reset_seen = bool(inputs["hclk_reset_seen"][c])
            burst_done = bool(inputs["burst_done"][c])
            rise = burst_done and not self.burst_done_previous
            expired = self.state == STATE_DETECT and self.watchdog == 0
            go_on = STATE_ACQUIRE if (enable and window) else STATE_IDLE

            # sequencer next state
            nxt = self.state
            abandon = False
            if reset_seen:
                nxt = STATE_IDLE
            elif self.state == STATE_IDLE:
                if enable and window:
                    nxt = STATE_ACQUIRE
            elif self.state == STATE_ACQUIRE:
                if self.confirm and not self.restart:
                    nxt = STATE_ESTIMATE
                    self.peaks_detected += 1
                elif not (enable and window):
                    nxt = STATE_IDLE
            elif self.state == STATE_ESTIMATE:
                if self.estimate_done and not self.begin:
                    if self.estimate_late:
                        nxt = go_on
                        abandon = True
                    else:
                        nxt = STATE_DETECT
            elif self.state == STATE_DETECT:
                if rise or expired:
                    nxt = go_on
                    abandon = expired or bool(inputs["burst_no_sync"][c])
            if abandon:
                self.bursts_abandoned += 1
                self.events.append((c, "abandon"))

            # gated datapath, running in every state but IDLE
            if self.state != STATE_IDLE:
                confirm_next = False
                done_next = False
                gap = (self.state == STATE_ACQUIRE and not self.restart and not inputs["x_valid"][c]
                       and len(self.samples_i) > 0 and not self.confirm)
                if self.restart or gap:
                    self._start_session(cfg if self.restart else self.act)
                    self.events.append((c, "restart" if self.restart else "gap"))
                else:
                    # metric of a sample accepted METRIC_DELAY cycles ago reaches the peak search
                    while self.pending and self.pending[0][0] == c:
                        _, s = self.pending.pop(0)
                        if self.searching and self.state == STATE_ACQUIRE:
                            leaving = leaving_sample(self.samples_i, self.samples_q, s)
                            if self.search.step(s, self._metric_of(s), leaving):
                                confirm_next = True
                                self.searching = False
                if self.state == STATE_ACQUIRE and inputs["x_valid"][c]:
                    s = len(self.samples_i)
                    if s == 0:
                        self.base_index = int(inputs["x_index"][c])
                    self.samples_i.append(wrap(inputs["x_i"][c], 16))
                    self.samples_q.append(wrap(inputs["x_q"][c], 16))
                    self.pending.append((c + METRIC_DELAY, s))
                if self.begin:
                    self.estimate_cycle = c
                if self.state == STATE_ESTIMATE and self.estimate_cycle is not None:
                    age = c - self.estimate_cycle
                    if age == LATE_CHECK_CYCLE:
                        best = self.search.best
                        first = best["s"] - (ESTIMATE_PERIODS * PERIOD - 1)
                        peak_index = (self.base_index + 2 * best["s"]) & 0xFFFF
                        result = estimate(self.samples_i[first:best["s"] + 1],
                                          self.samples_q[first:best["s"] + 1],
                                          peak_index, best["minus"], best["mag"], best["plus"])
                        result.update(est_peak_index=peak_index, est_peak_mag=best["mag"])
                        lead = wrap(result["est_start"] - int(inputs["rep_index"][c]), 16)
                        self.estimate_late = lead < LATE_MARGIN
                        self.estimate_result = result
                        done_next = True
                self.confirm = confirm_next
                self.estimate_done = done_next

            # sequencer registers
            if nxt == STATE_DETECT and self.state != STATE_DETECT:
                self.watchdog = self.watchdog_limit(self.act)
                self.estimates.append((c + 1, self.estimate_result))
            elif self.state == STATE_DETECT and self.watchdog > 0:
                self.watchdog -= 1
            self.restart = nxt == STATE_ACQUIRE and self.state != STATE_ACQUIRE
            self.begin = nxt == STATE_ESTIMATE and self.state != STATE_ESTIMATE
            self.est_valid = nxt == STATE_DETECT
            self.burst_done_previous = burst_done
            if nxt != self.state:
                self.events.append((c + 1, "state %d" % nxt))
            self.state = nxt
        return state_trace, valid_trace

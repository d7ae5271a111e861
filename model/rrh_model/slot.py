# Sample port slot rule

import math
from dataclasses import dataclass, field

import numpy as np

SAMPLE_HZ = 30_720_000
SAMPLE_NS = 1e9 / SAMPLE_HZ
FRAME_GRID = 480
FRAME_HZ = SAMPLE_HZ / FRAME_GRID
STEPS = 4                  # phase readings per sample
LEAD_UNIT = 8              # leads are kept in eighths of a sample
SLIP_SUM = 12              # |lead A + lead B| (twice a lone lead) that slips both ports
SKEW_HOLD = 4              # |lead A - lead B| after any choice
SKEW_SLIP = 6              # |lead A - lead B| that slips one port
SKEW_BACK = 8              # the same, against the direction of the last skew slip
WINDOW_SAMPLES = 256       # port samples per measurement window
RELEASE_SAMPLES = 256      # clean samples before the port reset is released
CLEAN_SAMPLES = 512        # clean samples (1024 DATA_CLK cycles) before a restart
RESTART_MARGIN = 4         # slots between the ready sample's boundary and the restart frame
SPACING = (3, 4, 5)        # edges between seen toggle changes on a clean clock
SLIP_COUNT_BITS = 16

JUMP = "jump"
RUN = "run"
DOWN = "down"
READY = "ready"


# Phase reading
def edges(duty=0.0):
    """Upper bounds of the reading cells q = 1, 2, 3, 0, as a fraction of a sample."""
    return (0.25 + duty, 0.5, 0.75 + duty, 1.0)


def reading(phase, duty=0.0):
    """Edge (0 rise, 1 fall, 2 rise, 3 fall) of the port sample at which a grid boundary is seen.

    phase: position of the boundary within the port sample, samples, taken modulo 1, with a
    boundary exactly on an edge seen at the next one.
    duty: falling-edge displacement in samples (0.025 for 45 or 55 % duty cycle).
    """
    fraction = phase % 1.0
    if fraction == 0.0:
        return 0
    for q, bound in zip((1, 2, 3, 0), edges(duty)):
        if fraction <= bound:
            return q
    return 0


def readings(phases, duty=0.0):
    fraction = np.mod(np.asarray(phases, dtype=np.float64), 1.0)
    fraction = np.where(fraction == 0.0, 1.0, fraction)
    index = np.searchsorted(np.array(edges(duty)[:3]), fraction, side="left")
    return (index + 1) % STEPS


def mask_of(values):
    mask = 0
    for q in values:
        mask |= 1 << (int(q) % STEPS)
    return mask


def mask_values(mask):
    return [q for q in range(STEPS) if mask >> q & 1]


def window_move(mask, step):
    """Tracked step change for one window: -1, 0, +1, or JUMP."""
    relative = {(q - step) % STEPS for q in mask_values(mask)}
    if not relative or 2 in relative or {1, 3} <= relative:
        return JUMP
    if relative == {1}:
        return 1
    if relative == {3}:
        return -1
    return 0


def representative(mask):
    """Reading used for a fresh choice: the single value, or the upper of two adjacent ones."""
    values = mask_values(mask)
    if len(values) == 1:
        return values[0]
    if len(values) == 2:
        low, high = values
        if high - low == 1:
            return high
        if (low, high) == (0, 3):
            return 0
    return None


# Slot choice
def residue(q):
    return (2 * q - 1) % LEAD_UNIT


def choose_alone(q):
    return (residue(q) + 4) % LEAD_UNIT - 4


def choose_with(q, other):
    """Lead for a port whose partner keeps lead other: skew within SKEW_HOLD, least |sum|."""
    low = other - SKEW_HOLD
    first = low + (residue(q) - low) % LEAD_UNIT
    candidates = [c for c in (first, first + LEAD_UNIT) if c <= other + SKEW_HOLD]
    return min(candidates, key=lambda c: (abs(c + other), c + other))


def choose_pair(qa, qb):
    best = None
    for a in (residue(qa) - 16, residue(qa) - 8, residue(qa), residue(qa) + 8):
        for b in (residue(qb) - 16, residue(qb) - 8, residue(qb), residue(qb) + 8):
            if abs(a - b) > SKEW_HOLD:
                continue
            key = (abs(a + b), a + b)
            if best is None or key < best[0]:
                best = (key, a, b)
    return best[1], best[2]


def wrap_half(value):
    """Value modulo 1 in [-0.5, 0.5)."""
    return (value + 0.5) % 1.0 - 0.5


@dataclass
class Port:
    kept: bool = False
    step: int = 0
    lead: int = 0
    running: bool = False
    slips: int = 0
    tx_lead: int = 0        # lead of the transmit side in the frame just decided


@dataclass
class PortFrame:
    running: bool = False
    slip: bool = False
    repeat: bool = False
    kind: str = ""
    action: str = ""
    amount: int = 0
    tx_running: bool = False
    tx_slip: bool = False
    tx_repeat: bool = False


class SlotRule:
    """Slot, tracking and slip decisions of both ports at one frame boundary."""

    def __init__(self, ports=2):
        self.ports = [Port() for _ in range(ports)]
        self.skew_direction = 0
        self.last = [PortFrame() for _ in self.ports]

    def frame(self, inputs):
        """inputs: one (status, mask) per port, status RUN, DOWN or READY."""
        out = [PortFrame() for _ in self.ports]
        moves = {}

        # track running ports from their last window
        for index, (port, (status, mask)) in enumerate(zip(self.ports, inputs)):
            if not port.running:
                continue
            if status != RUN:
                port.running = False
                out[index].action = "down"
                continue
            move = window_move(mask, port.step)
            if move == JUMP:
                port.running = False
                out[index].action = JUMP
                continue
            port.step = (port.step + move) % STEPS
            port.lead += 2 * move
            moves[index] = move

        # carry a stopped port's kept phase along with the one running port
        running = [i for i, p in enumerate(self.ports) if p.running]
        if len(running) == 1 and moves.get(running[0]):
            move = moves[running[0]]
            for port in self.ports:
                if port.kept and not port.running:
                    port.step = (port.step + move) % STEPS
                    port.lead += 2 * move

        # restart ports that are ready
        ready = [i for i, (status, _) in enumerate(inputs) if status == READY and not self.ports[i].running]
        fresh = [i for i in ready if not self.ports[i].kept]
        if len(self.ports) == 2 and len(fresh) == 2 and not any(p.kept for p in self.ports):
            qa = representative(inputs[0][1])
            qb = representative(inputs[1][1])
            if qa is not None and qb is not None:
                self.ports[0].lead, self.ports[1].lead = choose_pair(qa, qb)
                for index, q in ((0, qa), (1, qb)):
                    self.ports[index].step = q
                    self.ports[index].kept = self.ports[index].running = True
                    out[index].action = "chose"
                self.skew_direction = 0
            ready = []
        for index in ready:
            self._restart(index, inputs[index][1], out[index])

        # slip one port when the skew walks off, else both when the midpoint does
        skewed = self._skew_slip(out)
        if not skewed:
            self._common_slip(out)

        for index, port in enumerate(self.ports):
            out[index].running = port.running

        # The transmit side takes each slip and restart one boundary late, because the
        # first slot of a frame enters it before the rule has read the windows.
        for item, last, port in zip(out, self.last, self.ports):
            item.tx_running = last.running and item.running
            item.tx_slip = last.slip and last.tx_running and item.tx_running
            item.tx_repeat = item.tx_slip and last.repeat
            port.tx_lead = port.lead - item.amount
        self.last = out
        return out

    def _partner(self, index):
        others = [p for i, p in enumerate(self.ports) if i != index and p.kept]
        return others[0].lead if others else None

    def _restart(self, index, mask, result):
        port = self.ports[index]
        other = self._partner(index)
        if port.kept:
            move = window_move(mask, port.step)
            if move != JUMP:
                lead = port.lead + 2 * move
                if other is None or not self._skew_limit(lead - other if index == 0 else other - lead):
                    port.step = (port.step + move) % STEPS
                    port.lead = lead
                    port.running = True
                    result.action = "kept"
                    return
        q = representative(mask)
        if q is None:
            result.action = "unusable"
            return
        port.step = q
        port.lead = choose_alone(q) if other is None else choose_with(q, other)
        port.kept = port.running = True
        result.action = "chose"
        self.skew_direction = 0

    def _apply(self, index, amount, out, kind):
        port = self.ports[index]
        port.lead += amount
        port.slips = (port.slips + 1) % (1 << SLIP_COUNT_BITS)
        if port.running:
            out[index].slip = True
            out[index].repeat = amount > 0
            out[index].kind = kind
            out[index].amount = amount

    def _skew_limit(self, skew):
        """+1 or -1 when skew (lead A - lead B) calls for a single-port slip, else 0."""

        # a slip back against the last one needs a larger reading, so that a skew near half
        # a sample cannot make the two ports' quantization ping-pong
        ahead = SKEW_BACK if self.skew_direction < 0 else SKEW_SLIP
        behind = SKEW_BACK if self.skew_direction > 0 else SKEW_SLIP
        if skew >= ahead:
            return 1
        if skew <= -behind:
            return -1
        return 0

    def _skew_slip(self, out):
        if len(self.ports) != 2 or not all(p.running for p in self.ports):
            return False
        a, b = self.ports
        skew = a.lead - b.lead
        total = a.lead + b.lead

        direction = self._skew_limit(skew)
        if direction > 0:
            leader, follower = 0, 1
        elif direction < 0:
            leader, follower = 1, 0
        else:
            return False

        # drop on the leading port or repeat on the other, whichever pulls the sum to zero
        if total > 0:
            self._apply(leader, -LEAD_UNIT, out, "skew")
        else:
            self._apply(follower, LEAD_UNIT, out, "skew")
        self.skew_direction = direction
        return True

    def _common_slip(self, out):
        kept = [i for i, p in enumerate(self.ports) if p.kept]
        if not kept or not any(self.ports[i].running for i in kept):
            return
        leads = [self.ports[i].lead for i in kept]
        total = sum(leads) if len(leads) == 2 else 2 * leads[0]
        if total >= SLIP_SUM:
            amount = -LEAD_UNIT
        elif total <= -SLIP_SUM:
            amount = LEAD_UNIT
        else:
            return
        for index in kept:
            self._apply(index, amount, out, "common")


# Port clock for simulation
@dataclass
class PortClock:
    """True phase x(t): position of a grid boundary within the port sample, in samples.

    x grows when the port's clock is fast. offset is the toggle crossing delay seen by the
    measurement only. jitter bounds the spread of one window's readings and wander is a slow
    sinusoid on the phase; all in samples.
    """
    phase: float = 0.0
    rate: float = 0.0
    duty: float = 0.0
    offset: float = 0.0
    jitter: float = 0.1 / SAMPLE_NS
    wander: float = 0.0
    wander_hz: float = 0.0
    start: float = 0.0
    stops: list = field(default_factory=list)    # (t_stop, t_return, new phase or None)
    resets: list = field(default_factory=list)   # (t_assert, t_release)


def _hash_uniform(seed, stream, frames):
    x = np.asarray(frames, dtype=np.uint64) * np.uint64(0x9E3779B97F4A7C15)
    x ^= np.uint64((seed * 0x632BE59BD9B4E019 + stream * 0xD1B54A32D192ED03) & 0xFFFFFFFFFFFFFFFF)
    x = (x ^ (x >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
    x = (x ^ (x >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
    x ^= x >> np.uint64(31)
    return (x >> np.uint64(11)).astype(np.float64) / float(1 << 53)


@dataclass
class Outcome:
    frames: int
    slips: list = field(default_factory=list)        # (frame, port, "drop" or "repeat", kind)
    tx_slips: list = field(default_factory=list)     # (frame, port, "drop" or "repeat")
    actions: list = field(default_factory=list)      # (frame, port, action)
    invalid: list = field(default_factory=list)      # (port, first frame, last frame)
    leads: list = field(default_factory=list)        # (frame, kept leads, true leads)
    max_skew: float = 0.0
    max_tx_skew: float = 0.0
    max_lead: float = 0.0
    max_sum: int = 0
    processed: int = 0


@dataclass
class _Event:
    t_stop: float
    t_return: float
    samples: int


class Simulation:
    """Frame-by-frame run of the slot rule on continuous port phases.

    Frames in which no window can change the state are skipped, so hours of drift run in
    seconds. Mode "random" draws each window's spread from the jitter. Mode "adversarial"
    lets every window show any non-empty subset of the readings within jitter plus wander.
    """

    def __init__(self, clocks, seed=1, mode="random"):
        self.clocks = clocks
        self.seed = seed
        self.mode = mode
        self.rule = SlotRule(len(clocks))
        self.jumps = [[] for _ in clocks]
        self.events = []
        for index, clock in enumerate(clocks):
            events = [_Event(a, b, CLEAN_SAMPLES) for a, b, _ in clock.stops]
            events += [_Event(a, b, RELEASE_SAMPLES) for a, b in clock.resets]
            self.events.append(sorted(events, key=lambda e: e.t_stop))
            for _, t_return, new_phase in clock.stops:
                if new_phase is not None:
                    self.jumps[index].append((t_return, new_phase - self.phase(index, t_return)))

    # Phase
    def linear(self, index, t):
        clock = self.clocks[index]
        x = clock.phase + clock.rate * t
        for when, step in self.jumps[index]:
            x = x + np.where(np.asarray(t) >= when, step, 0.0)
        return x

    def phase(self, index, t):
        clock = self.clocks[index]
        x = self.linear(index, t)
        if clock.wander:
            x = x + clock.wander * np.sin(2 * np.pi * clock.wander_hz * np.asarray(t))
        return float(x) if np.ndim(x) == 0 else x

    def masks(self, index, frames):
        clock = self.clocks[index]
        frames = np.asarray(frames)
        seen = self.phase(index, frames / FRAME_HZ) + clock.offset
        if self.mode == "adversarial":
            spread = clock.jitter + clock.wander
            low = readings(seen - spread, clock.duty)
            high = readings(seen + spread, clock.duty)
            pick = _hash_uniform(self.seed, index, frames)
            both = (1 << low) | (1 << high)
            return np.where(pick < 1 / 3, 1 << low, np.where(pick < 2 / 3, 1 << high, both))
        u_low = _hash_uniform(self.seed, 2 * index, frames)
        u_high = _hash_uniform(self.seed, 2 * index + 1, frames)
        low = readings(seen - clock.jitter * (0.5 + 0.5 * u_low), clock.duty)
        high = readings(seen + clock.jitter * (0.5 + 0.5 * u_high), clock.duty)
        return (1 << low) | (1 << high)

    def true_lead(self, index, t, lead=None):
        """Lead of the port's samples over their slots, from its pairing and true phase."""
        estimate = (self.rule.ports[index].lead if lead is None else lead) / LEAD_UNIT
        return estimate + wrap_half(self.phase(index, t) - estimate)

    # Scheduling
    def _quiet_until(self, index, frame):
        """Last frame through which the windows of running port index must contain its step."""
        clock = self.clocks[index]
        port = self.rule.ports[index]
        t = frame / FRAME_HZ
        seen = float(self.linear(index, t)) + clock.offset
        spread = clock.jitter + clock.wander
        low, high = readings([seen - spread, seen + spread], clock.duty)
        if low != port.step or high != port.step:
            return frame - 1
        if clock.rate == 0:
            seconds = math.inf
        else:
            base = math.floor(seen) - 1
            bounds = sorted(base + k + b for k in range(4) for b in (0.0,) + edges(clock.duty)[:3])
            if clock.rate > 0:
                seconds = (min(b for b in bounds if b >= seen + spread) - spread - seen) / clock.rate
            else:
                seconds = (max(b for b in bounds if b < seen - spread) + spread - seen) / clock.rate
        later = [when for when, _ in self.jumps[index] if when > t]
        if later:
            seconds = min(seconds, min(later) - t)
        if seconds == math.inf:
            return math.inf
        return frame + max(0, math.floor(seconds * FRAME_HZ) - 1)

    def _scan(self, start, stop):
        """First frame in [start, stop) at which a running port's window lacks its step."""
        size = 256
        frame = start
        while frame < stop:
            end = min(stop, frame + size)
            frames = np.arange(frame, end)
            hit = np.zeros(len(frames), dtype=bool)
            for index, port in enumerate(self.rule.ports):
                if port.running:
                    hit |= ((self.masks(index, frames) >> port.step) & 1) == 0
            if hit.any():
                return int(frames[np.argmax(hit)])
            frame = end
            size = min(size * 2, 1 << 18)
            quiet = self._quiet(frame)
            if quiet >= frame:
                return min(quiet + 1, stop)
        return stop

    def _quiet(self, frame):
        ports = [i for i, p in enumerate(self.rule.ports) if p.running]
        if not ports:
            return math.inf
        return min(self._quiet_until(i, frame) for i in ports)

    def _ready_frame(self, index, t_return, samples):
        clock = self.clocks[index]
        return restart_frame(t_return, self.phase(index, t_return), clock.offset, samples)

    # Run
    def run(self, seconds, check=None):
        total = int(round(seconds * FRAME_HZ))
        ports = len(self.clocks)
        outcome = Outcome(total)
        ready = [self._ready_frame(i, c.start, CLEAN_SAMPLES) for i, c in enumerate(self.clocks)]
        pending = [list(e) for e in self.events]
        invalid_from = [None] * ports

        def lose(index, first_slot):
            event = pending[index].pop(0)
            first = first_slot // FRAME_GRID
            if invalid_from[index] is None:
                invalid_from[index] = first
            ready[index] = self._ready_frame(index, event.t_return, event.samples)
            outcome.actions.append((first, index, "lost"))

        def scheduled(frame):
            times = [f for f in ready if f is not None]
            for index in range(ports):
                if pending[index]:
                    stop = math.floor(pending[index][0].t_stop * FRAME_HZ)
                    times += [stop - 1, stop, stop + 1]
            later = [f for f in times if f >= frame]
            return min(later) if later else total

        frame = 0
        while frame < total:
            outcome.processed += 1
            t = frame / FRAME_HZ
            masks = [int(self.masks(i, [frame])[0]) for i in range(ports)]
            inputs = []
            for index, port in enumerate(self.rule.ports):
                if port.running:
                    inputs.append((RUN, masks[index]))
                elif ready[index] == frame:
                    inputs.append((READY, masks[index]))
                else:
                    inputs.append((DOWN, masks[index]))

            # a stop whose first missing sample fell in an earlier frame
            for index, port in enumerate(self.rule.ports):
                if not pending[index]:
                    continue
                event = pending[index][0]
                if not port.running:
                    if event.t_stop <= t:
                        pending[index].pop(0)
                        ready[index] = self._ready_frame(index, event.t_return, event.samples)
                    continue
                first = first_missing_slot(event.t_stop, self.true_lead(index, event.t_stop))
                if first < FRAME_GRID * frame:
                    inputs[index] = (DOWN, masks[index])
                    lose(index, first)

            before = [p.lead for p in self.rule.ports]
            result = self.rule.frame(inputs)
            for index, item in enumerate(result):
                if item.slip:
                    outcome.slips.append((frame, index, "repeat" if item.repeat else "drop", item.kind))
                if item.tx_slip:
                    outcome.tx_slips.append((frame, index, "repeat" if item.tx_repeat else "drop"))
                if item.action:
                    outcome.actions.append((frame, index, item.action))
                if item.action == JUMP:
                    raise AssertionError(f"port {index} phase jump without a clock event at frame {frame}")
                if item.action == "unusable":
                    ready[index] = frame + 1
                if item.action in ("chose", "kept"):
                    ready[index] = None
                    if invalid_from[index] is not None:
                        outcome.invalid.append((index, invalid_from[index], frame - 1))
                        invalid_from[index] = None

            # a stop whose first missing sample falls in this frame
            for index, port in enumerate(self.rule.ports):
                if not pending[index] or not port.running:
                    continue
                event = pending[index][0]
                old = first_missing_slot(event.t_stop, self.true_lead(index, event.t_stop, before[index]))
                new = first_missing_slot(event.t_stop, self.true_lead(index, event.t_stop))
                first = old if old < FRAME_GRID * frame else max(FRAME_GRID * frame, new)
                if first < FRAME_GRID * (frame + 1):
                    lose(index, first)
                    port.running = False

            self._observe(frame, outcome)
            if check:
                check(self, frame, result)

            # run the next frame after a slip, where the transmit side takes it
            following = min(scheduled(frame + 1), total)
            if any(item.slip for item in result):
                following = min(following, frame + 1)
            quiet = self._quiet(frame + 1)
            if quiet >= frame + 1:
                next_frame = min(quiet + 1, following)
                if next_frame - 1 > frame:
                    self._observe(next_frame - 1, outcome, settled=True)
            else:
                next_frame = self._scan(frame + 1, following)
            frame = max(next_frame, frame + 1)

        for index in range(ports):
            if invalid_from[index] is not None:
                outcome.invalid.append((index, invalid_from[index], total - 1))
        return outcome

    def _observe(self, frame, outcome, settled=False):
        """Leads and skew at a frame; settled for a skipped frame, where transmit has caught up."""
        ports = self.rule.ports
        t = frame / FRAME_HZ
        true = [self.true_lead(i, t) if p.kept else None for i, p in enumerate(ports)]
        outcome.leads.append((frame, [p.lead for p in ports], true))
        for value, port in zip(true, ports):
            if value is not None and port.running:
                outcome.max_lead = max(outcome.max_lead, abs(value))
        if len(ports) == 2 and all(p.running for p in ports):
            outcome.max_skew = max(outcome.max_skew, abs(true[0] - true[1]))
            outcome.max_sum = max(outcome.max_sum, abs(ports[0].lead + ports[1].lead))

        # skew of the transmit sides
        sending = [p.running and (settled or item.tx_running) for p, item in zip(ports, self.rule.last)]
        if len(ports) == 2 and all(sending):
            tx = [self.true_lead(i, t, p.lead if settled else p.tx_lead) for i, p in enumerate(ports)]
            outcome.max_tx_skew = max(outcome.max_tx_skew, abs(tx[0] - tx[1]))


# Loss by missing samples
def first_missing_slot(t_stop, lead):
    """First slot with no port sample when the clock stops at t_stop (s), port lead in samples.

    A port sample is written at the first rising edge of the port sample after next, two samples
    after its own start.
    """
    return math.ceil(t_stop * SAMPLE_HZ + lead - 2)


def restart_frame(t_return, phase, offset=0.0, samples=CLEAN_SAMPLES):
    """Frame at whose boundary a port restarts after its clock is back at t_return (s)."""
    first = math.ceil(t_return * SAMPLE_HZ + phase)
    ready = first + samples - 1
    boundary = math.floor(ready - phase - offset) + 1
    return math.ceil((boundary + RESTART_MARGIN) / FRAME_GRID)


# Edge-level monitor
def clock_edges(t_end, phase, duty=0.0, stops=(), t_start=0.0):
    """DATA_CLK edges of a port up to t_end: (time, index within the port sample).

    Port sample j starts at (j - phase) sample periods; a stop removes the edges inside it
    and the clock comes back on its old lattice.
    """
    first = math.ceil(t_start * SAMPLE_HZ + phase)
    last = math.floor(t_end * SAMPLE_HZ + phase)
    starts = (np.arange(first, last + 1) - phase) / SAMPLE_HZ
    offsets = np.array([0.0, 0.25 + duty, 0.5, 0.75 + duty]) / SAMPLE_HZ
    times = (starts[:, None] + offsets[None, :]).ravel()
    index = np.tile(np.arange(STEPS), len(starts))
    keep = (times >= t_start) & (times < t_end)
    for t_stop, t_return in stops:
        keep &= ~((times >= t_stop) & (times < t_return))
    return times[keep], index[keep]


def monitor(times, index, offset=0.0):
    """Readings of the grid toggle at each edge, as the port's monitor takes them.

    Returns per seen toggle change: (edge time, reading, spacing in edges, clean).
    """
    toggles = np.floor(times * SAMPLE_HZ - offset)
    value = toggles.astype(np.int64) & 1
    changed = np.nonzero(np.diff(value) != 0)[0] + 1
    spacing = np.diff(np.concatenate(([changed[0] - 4] if len(changed) else [], changed)))
    positions = index[changed]
    clean = np.isin(spacing, SPACING)
    return times[changed], positions, spacing, clean


def windows(positions, clean, size=WINDOW_SAMPLES):
    """Window masks after each run of clean readings; a dirty reading restarts the count."""
    masks = []
    count = 0
    mask = 0
    for q, ok in zip(positions, clean):
        if not ok:
            count = 0
            mask = 0
            continue
        count += 1
        mask |= 1 << int(q)
        if count % size == 0:
            masks.append(mask)
            mask = 0
    return masks

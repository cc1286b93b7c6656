from dataclasses import dataclass, field

# ARRAY
POSITIONS = 64
ROWS = 64
LANES = 4
LANE_POSITIONS = 16
PASSES = 4
ROUNDS = 32
WINDOW_CYCLES = 256
BEATS_PER_TILE = 256

# BEAMLET STATES
GOOD = 0
DEAD = 1
STUCK = 2
WEAK = 3

SPILL_DIVISORS = {
    1: (2,),        # 1/2
    2: (4, 4),      # 1/4, 1/4
    3: (4, 8, 8),   # 1/4, 1/8, 1/8
}


@dataclass(frozen=True)
class Options:
    stagger: int = 1            # S, 1 to 8
    spill_reach: int = 2        # SPILL_REACH, 1 to 3
    eco1: bool = False          # weak beamlet with w < 128 refuses every share
    eco2: bool = False          # remainder goes to pass k mod 4


# HELPERS

def sat8(x):
    return max(-128, min(127, x))


def trunc_div(x, d):
    """Integer division rounded toward zero."""
    q = abs(x) // d
    return q if x >= 0 else -q


def wrap32(x):
    x &= 0xFFFFFFFF
    return x - (1 << 32) if x & 0x80000000 else x


def entry_fields(entry):
    state = (entry >> 14) & 3
    trim = (entry >> 8) & 0x3F
    if trim >= 32:
        trim -= 64
    return state, trim, entry & 0xFF


def make_entry(state, trim=0, w=0):
    return ((state & 3) << 14) | ((trim & 0x3F) << 8) | (w & 0xFF)


def cmax(trim):
    return (255 * 64) // (64 + trim) if trim > 0 else 255


def delivered(entry, command):
    """Dose E delivered for command C."""
    state, trim, w = entry_fields(entry)
    c = min(max(command, 0), cmax(trim))
    if state == GOOD:
        return c
    if state == DEAD:
        return 0
    if state == STUCK:
        return 255
    return (w * c) // 256


def ontime(entry, command):
    """On-time T sent for command C."""
    state, trim, _ = entry_fields(entry)
    if state in (DEAD, STUCK):
        return 0
    c = min(max(command, 0), cmax(trim))
    return (c * (64 + trim)) // 64


def accepts(entry, refuse, options):
    """Whether a pixel accepts the shares addressed to it (the specification,
    Residual and spill, Phase 2): not in a row that passes the share stages
    with CTRL.REFUSE_SPILL set, and with ECO 1 not under a weak beamlet with w
    below 128."""
    if refuse:
        return False
    state, _, w = entry_fields(entry)
    return not (options.eco1 and state == WEAK and w < 128)


def share(dose, pass_index, position, eco2=False):
    remainder_pass = position % 4 if eco2 else 0
    return dose // 4 + (dose % 4 if pass_index == remainder_pass else 0)


# TILE SCHEDULE

@dataclass(frozen=True)
class Slot:
    cycle: int
    pass_index: int
    row: int            # exposure row u
    beam_row: int       # b = (u + 16p) mod 64
    first: bool
    last: bool


def pass_order(pair, stagger):
    """Passes of row pair i in time order."""
    wrapped = [p for p in range(PASSES) if pair + p * stagger >= ROUNDS]
    if not wrapped:
        return [0, 1, 2, 3]
    start = wrapped[0]
    return list(range(start, PASSES)) + list(range(0, start))


def schedule(stagger):
    """The 256 slots of a window in cycle order."""
    if not 1 <= stagger <= 8:
        raise ValueError("S must be 1 to 8")
    slots = []
    for cycle in range(WINDOW_CYCLES):
        round_index = cycle // 8
        pass_index = 3 - (cycle % 8) // 2
        pair = (round_index - pass_index * stagger) % ROUNDS
        row = 2 * pair + cycle % 2
        order = pass_order(pair, stagger)
        slots.append(Slot(cycle, pass_index, row, (row + 16 * pass_index) % ROWS,
                          order[0] == pass_index, order[-1] == pass_index))
    return slots


# PHASES OF ONE EXPOSURE ROW

@dataclass
class RowResult:
    ontimes: list
    delivered: list             # E1 per position
    residual: list              # R written back (None at the last pass)
    dropped: list               # per lane
    edge_loss: int
    refused: int
    detail: list = field(default_factory=list)


def spill_shares(v, spill_reach):
    """Shares of V at distance 1 to N on one side, and V_sent."""
    shares = [trunc_div(v, divisor) for divisor in SPILL_DIVISORS[spill_reach]]
    return shares, 2 * sum(shares)


def expose_row(shares_in, residuals, entries, first, last, options, refuse=False, accept_rule=None):
    """Both phases for one exposure row in one pass.

    shares_in are the splitter's shares s, residuals the stored R (ignored at
    the first pass) and entries the status words of the beamlet row. refuse is
    the CTRL.REFUSE_SPILL value that the row took at the share stages: every
    pixel of the row then refuses every share, and the senders spill as
    before. accept_rule(sender, target, entry, refuse, options), where given,
    stands in for the specification's rule (accepts), so that a case can be
    shown to tell a faulty acceptance apart from the right one.
    """
    reach = options.spill_reach
    count = len(shares_in)

    # PHASE 1
    d0 = []
    v = []
    sent = []
    outgoing = []
    for k in range(count):
        r = 0 if first else residuals[k]
        assert -128 <= r <= 127
        d = shares_in[k] + r
        assert -128 <= d <= 193
        l0 = d - delivered(entries[k], d)
        spill = l0 if last else l0 - sat8(l0)
        assert -383 <= spill <= 193
        pieces, v_sent = spill_shares(spill, reach)
        d0.append(d)
        v.append(spill)
        sent.append(v_sent)
        outgoing.append(pieces)

    # SPILL DELIVERY
    s_in = [0] * count
    refused_at = [0] * count
    edge_loss = 0
    for k in range(count):
        for distance, piece in enumerate(outgoing[k], start=1):
            assert abs(piece) <= 192
            for target in (k - distance, k + distance):
                if target < 0 or target >= count:
                    edge_loss += piece
                    continue
                if accept_rule is None:
                    accepted = accepts(entries[target], refuse, options)
                else:
                    accepted = accept_rule(k, target, entries[target], refuse, options)
                if not accepted:
                    refused_at[target] += piece
                else:
                    s_in[target] += piece

    # PHASE 2
    ontimes = []
    delivered_dose = []
    written = []
    dropped = [0] * LANES
    detail = []
    for k in range(count):
        assert abs(s_in[k]) <= 383
        state = entry_fields(entries[k])[0]
        if state == GOOD:
            command = d0[k] + s_in[k] - sent[k]
        else:
            command = d0[k] + s_in[k] - min(sent[k], 0)
        e1 = delivered(entries[k], command)
        l1 = d0[k] + s_in[k] - e1 - sent[k]
        lane = k // LANE_POSITIONS
        if last:
            written.append(None)
            dropped[lane] += l1
        else:
            written.append(sat8(l1))
            dropped[lane] += l1 - sat8(l1)
        dropped[lane] += refused_at[k]
        ontimes.append(ontime(entries[k], command))
        delivered_dose.append(e1)
        detail.append({"D0": d0[k], "V": v[k], "V_sent": sent[k], "S_in": s_in[k],
                       "C1": command, "E1": e1, "L1": l1})
    return RowResult(ontimes, delivered_dose, written, dropped, edge_loss,
                     sum(refused_at), detail)


# SPILL ACCEPTANCE CONTROL

@dataclass(frozen=True)
class Refusal:
    """CTRL.REFUSE_SPILL over one window, row by row (the specification,
    Control). A row takes the value that the register holds when the row passes
    the top's share stages, so the setting is given by window cycle: the value
    at the window's first row, and change points (window cycle, value) in cycle
    order, each of which holds from its cycle on."""
    initial: bool = False
    changes: tuple = ()

    def __post_init__(self):
        cycles = [cycle for cycle, _ in self.changes]
        if cycles != sorted(set(cycles)) or any(not 0 <= cycle < WINDOW_CYCLES for cycle in cycles):
            raise ValueError(f"change points out of order or range: {self.changes}")

    def at(self, cycle):
        value = self.initial
        for start, setting in self.changes:
            if cycle >= start:
                value = setting
        return bool(value)

    @property
    def final(self):
        return bool(self.changes[-1][1]) if self.changes else bool(self.initial)


def as_refusal(refuse):
    """A Refusal from a Refusal, a bool for the whole window, or None (cleared)."""
    if isinstance(refuse, Refusal):
        return refuse
    return Refusal(bool(refuse))


# STATUS MAP

class StatusMap:
    """Status entries by beamlet row b and position k."""

    def __init__(self, fill=0):
        self.entries = [[fill] * POSITIONS for _ in range(ROWS)]

    def fill(self, entry):
        for b in range(ROWS):
            self.fill_row(b, entry)

    def fill_row(self, beam_row, entry):
        self.entries[beam_row] = [entry] * POSITIONS

    def write(self, beam_row, position, entry):
        self.entries[beam_row][position] = entry

    def apply(self, command, beam_row, position, entry):
        """A STATUS_CMD as the registers give it (1, 3 or 4)."""
        if command == 1:
            self.write(beam_row, position, entry)
        elif command == 3:
            self.fill_row(beam_row, entry)
        elif command == 4:
            self.fill(entry)
        else:
            raise ValueError(f"status command {command} writes nothing")

    def row(self, beam_row):
        return self.entries[beam_row]


# WHOLE TILE

@dataclass
class TileResult:
    rows: list                  # (pass, u, ontimes) in cycle order
    dropped: list               # per lane
    edge_loss: int
    delivered: int
    clamps: int
    refused: int
    input_dose: int
    events: dict
    refused_rows: int = 0       # rows that took CTRL.REFUSE_SPILL set


def expose_tile(image, status, options, refuse=None, accept_rule=None):
    """One window for a tile given as image[v][u] (raster row v, column u).

    refuse is the CTRL.REFUSE_SPILL setting over the window: a Refusal, a bool
    for the whole window, or None (cleared). accept_rule is as for expose_row."""
    refusal = as_refusal(refuse)
    slots = schedule(options.stagger)
    by_pair = {}
    for slot in slots:
        by_pair.setdefault(slot.row, []).append(slot)

    dropped = [0] * LANES
    edge_loss = 0
    total_delivered = 0
    refused = 0
    clamps = 0
    ontimes_at = {}
    refused_rows = 0
    events = {"cmax_limit": 0, "negative_spill": 0, "edge_share": 0, "dropped_nonzero": 0,
              "sat_residual": 0, "negative_command": 0, "refused_share": 0}

    # RESIDUAL CHAIN BY ROW
    for row in range(ROWS):
        doses = [image[k][row] for k in range(POSITIONS)]
        residuals = [0] * POSITIONS
        chain = sorted(by_pair[row], key=lambda slot: slot.cycle)
        assert chain[0].first and chain[-1].last
        for slot in chain:
            shares_in = [share(doses[k], slot.pass_index, k, options.eco2) for k in range(POSITIONS)]
            entries = status.row(slot.beam_row)
            row_refused = refusal.at(slot.cycle)
            refused_rows += int(row_refused)
            result = expose_row(shares_in, residuals, entries, slot.first, slot.last, options, row_refused,
                                accept_rule)
            if not slot.last:
                residuals = result.residual
            for lane in range(LANES):
                dropped[lane] += result.dropped[lane]
            edge_loss += result.edge_loss
            refused += result.refused
            total_delivered += sum(result.delivered)
            for value in result.ontimes:
                if value > 255:
                    clamps += 1
            ontimes_at[(slot.pass_index, row)] = [min(value, 255) for value in result.ontimes]

            # EVENT COUNTS
            for k, item in enumerate(result.detail):
                state, trim, _ = entry_fields(entries[k])
                if state in (GOOD, WEAK) and item["D0"] > cmax(trim):
                    events["cmax_limit"] += 1
                if item["V"] < 0:
                    events["negative_spill"] += 1
                if item["C1"] < 0:
                    events["negative_command"] += 1
                if not slot.last and sat8(item["L1"]) != item["L1"]:
                    events["sat_residual"] += 1
            if result.edge_loss:
                events["edge_share"] += 1
            if any(result.dropped):
                events["dropped_nonzero"] += 1
            if result.refused:
                events["refused_share"] += 1

    input_dose = sum(sum(line) for line in image)
    if input_dose != total_delivered + sum(dropped) + edge_loss:
        raise AssertionError(f"dose balance: input {input_dose}, delivered {total_delivered}, "
                             f"dropped {sum(dropped)}, edge loss {edge_loss}")
    rows = [(slot.pass_index, slot.row, ontimes_at[(slot.pass_index, slot.row)]) for slot in slots]
    return TileResult(rows, dropped, edge_loss, total_delivered, clamps, refused, input_dose, events,
                      refused_rows)


def expose_tiles(images, status, options, refusals=None):
    """Windows for tiles exposed back to back; returns the rows and the counter totals.

    refusals gives each window's CTRL.REFUSE_SPILL setting (see expose_tile);
    None leaves it cleared throughout."""
    rows = []
    dropped = [0] * LANES
    edge_loss = 0
    clamps = 0
    if refusals is None:
        refusals = [None] * len(images)
    if len(refusals) != len(images):
        raise ValueError("one refusal setting a window")
    for image, refuse in zip(images, refusals):
        result = expose_tile(image, status, options, refuse)
        rows += result.rows
        dropped = [wrap32(total + part) for total, part in zip(dropped, result.dropped)]
        edge_loss = wrap32(edge_loss + result.edge_loss)
        clamps = min(clamps + result.clamps, 0xFFFF)
    return rows, {"dropped": dropped, "edge_loss": edge_loss, "clamps": clamps}


# RASTER INPUT

@dataclass
class Beat:
    tile: int
    row: int
    data: list                  # 16 doses


def tile_beats(image, tag):
    """The 256 beats of one tile in order."""
    beats = []
    for v in range(ROWS):
        for j in range(4):
            beats.append(Beat(tag, v, [image[v][16 * j + q] for q in range(16)]))
    return beats


class RasterInput:
    """Tag checking and tile assembly of the raster input."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.waiting = True
        self.last_started = None
        self.tag = None
        self.count = 0
        self.pixels = None
        self.discards = 0
        self.tag_error = False
        self.completed = []

    def _start(self, beat):
        self.waiting = False
        self.last_started = beat.tile
        self.tag = beat.tile
        self.count = 0
        self.pixels = [[None] * POSITIONS for _ in range(ROWS)]
        self._write(beat)

    def _write(self, beat):
        v = self.count // 4
        j = self.count % 4
        assert beat.row == v
        for q in range(16):
            self.pixels[v][16 * j + q] = beat.data[q]
        self.count += 1
        if self.count == BEATS_PER_TILE:
            self.completed.append(self.pixels)
            self.pixels = None
            self.waiting = True

    def _discard(self):
        self.discards = min(self.discards + 1, 0xFFFF)
        self.tag_error = True

    def is_start(self, beat):
        return beat.row == 0 and (self.last_started is None or beat.tile != self.last_started)

    def take(self, beat):
        """One beat taken; returns 'written', 'started' or 'discarded'."""
        if not self.waiting and beat.tile == self.tag and beat.row == self.count // 4:
            self._write(beat)
            return "written"
        if self.is_start(beat):
            self._start(beat)
            return "started"
        self._discard()
        self.waiting = True
        return "discarded"

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dce_model as model  # noqa: E402
from dce_model import DEAD, GOOD, STUCK, WEAK, make_entry  # noqa: E402

REACHES = (1, 2, 3)
WEIGHTS = {1: (1 / 2,), 2: (1 / 4, 1 / 4), 3: (1 / 4, 1 / 8, 1 / 8)}


def row_of(entries_at, fill=0):
    entries = [fill] * model.POSITIONS
    for position, entry in entries_at.items():
        entries[position] = entry
    return entries


def expose(shares, residuals, entries, first, last, reach, eco1=False, refuse=False):
    options = model.Options(spill_reach=reach, eco1=eco1)
    return model.expose_row(shares, residuals, entries, first, last, options, refuse)


def truncated(value, weight):
    return int(value * weight)


class ScheduleTest(unittest.TestCase):

    def test_every_row_and_pass_once(self):
        for stagger in range(1, 9):
            slots = model.schedule(stagger)
            seen = {(slot.pass_index, slot.row) for slot in slots}
            self.assertEqual(len(seen), 256)
            for slot in slots:
                self.assertEqual(slot.beam_row, (slot.row + 16 * slot.pass_index) % 64)

    def test_slot_order_in_round(self):
        slots = model.schedule(3)
        self.assertEqual([slot.pass_index for slot in slots[:8]], [3, 3, 2, 2, 1, 1, 0, 0])
        self.assertEqual([slot.row % 2 for slot in slots[:8]], [0, 1] * 4)

    def test_first_last_and_spacing(self):
        for stagger in range(1, 9):
            slots = model.schedule(stagger)
            for row in range(64):
                chain = sorted((slot for slot in slots if slot.row == row), key=lambda slot: slot.cycle)
                self.assertEqual([slot.first for slot in chain], [True, False, False, False])
                self.assertEqual([slot.last for slot in chain], [False, False, False, True])
                gaps = [after.cycle - before.cycle for before, after in zip(chain, chain[1:])]
                for gap in gaps:
                    self.assertTrue(gap == 8 * stagger - 2 or gap >= 70, (stagger, row, gaps))
                    self.assertGreaterEqual(gap, 6)

    def test_wrapped_order(self):
        self.assertEqual(model.pass_order(0, 8), [0, 1, 2, 3])
        self.assertEqual(model.pass_order(8, 8), [3, 0, 1, 2])
        self.assertEqual(model.pass_order(20, 8), [2, 3, 0, 1])
        self.assertEqual(model.pass_order(31, 8), [1, 2, 3, 0])
        self.assertEqual(model.pass_order(29, 1), [3, 0, 1, 2])
        self.assertEqual(model.pass_order(28, 1), [0, 1, 2, 3])


class DeliveryTest(unittest.TestCase):

    def test_cmax(self):
        self.assertEqual(model.cmax(1), 251)
        self.assertEqual(model.cmax(31), 171)
        self.assertEqual(model.cmax(0), 255)
        self.assertEqual(model.cmax(-32), 255)

    def test_ontime_fits_eight_bits(self):
        for trim in range(-32, 32):
            entry = make_entry(GOOD, trim)
            for command in range(-400, 600, 7):
                self.assertLessEqual(model.ontime(entry, command), 255)
        self.assertEqual(model.ontime(make_entry(GOOD, 31), 500), 253)
        self.assertEqual(model.ontime(make_entry(GOOD, -32), 255), 127)

    def test_states(self):
        self.assertEqual(model.delivered(make_entry(DEAD), 100), 0)
        self.assertEqual(model.delivered(make_entry(STUCK), -50), 255)
        self.assertEqual(model.delivered(make_entry(WEAK, 0, 128), 101), 50)
        self.assertEqual(model.ontime(make_entry(WEAK, 0, 128), 101), 101)
        self.assertEqual(model.ontime(make_entry(STUCK, 5), 100), 0)
        self.assertEqual(model.ontime(make_entry(DEAD, 5), 100), 0)

    def test_splitter(self):
        for dose in range(256):
            for eco2 in (False, True):
                for position in range(4):
                    shares = [model.share(dose, p, position, eco2) for p in range(4)]
                    self.assertEqual(sum(shares), dose)
                    self.assertLessEqual(max(shares), 66)
        self.assertEqual(model.share(7, 0, 2), 4)
        self.assertEqual(model.share(7, 2, 2, eco2=True), 4)
        self.assertEqual(model.share(7, 0, 2, eco2=True), 1)


class TruncationTest(unittest.TestCase):

    def test_dead_sender_last_pass(self):
        # V = 63 at the last pass; what truncation leaves is dropped by the sender
        expected_kept = {1: 63 - 2 * 31, 2: 63 - 4 * 15, 3: 63 - 2 * (15 + 7 + 7)}
        for reach in REACHES:
            with self.subTest(reach=reach):
                entries = row_of({20: make_entry(DEAD)})
                shares = [0] * 64
                shares[20] = 63
                result = expose(shares, [0] * 64, entries, False, True, reach)
                self.assertEqual(result.detail[20]["V"], 63)
                self.assertEqual(result.detail[20]["L1"], expected_kept[reach])
                self.assertEqual(result.dropped[1], expected_kept[reach])
                for distance, weight in enumerate(WEIGHTS[reach], start=1):
                    self.assertEqual(result.detail[20 - distance]["S_in"], truncated(63, weight))
                    self.assertEqual(result.detail[20 + distance]["S_in"], truncated(63, weight))
                self.assertEqual(sum(result.delivered) + sum(result.dropped), 63)

    def test_stuck_sender_last_pass(self):
        expected_kept = {1: -239 + 2 * 119, 2: -239 + 4 * 59, 3: -239 + 2 * (59 + 29 + 29)}
        for reach in REACHES:
            with self.subTest(reach=reach):
                entries = row_of({40: make_entry(STUCK)})
                shares = [0] * 64
                shares[40] = 16
                result = expose(shares, [0] * 64, entries, False, True, reach)
                item = result.detail[40]
                self.assertEqual(item["V"], -239)
                self.assertEqual(item["C1"], 16 - item["V_sent"])
                self.assertEqual(item["E1"], 255)
                self.assertEqual(item["L1"], expected_kept[reach])
                self.assertEqual(result.detail[39]["S_in"], truncated(-239, WEIGHTS[reach][0]))
                self.assertEqual(sum(result.delivered) + sum(result.dropped), 16)

    def test_spill_before_last_pass(self):
        # only the part of L0 beyond the residual range spills
        for reach in REACHES:
            entries = row_of({8: make_entry(DEAD)})
            shares = [0] * 64
            shares[8] = 60
            residuals = [0] * 64
            residuals[8] = 100
            result = expose(shares, residuals, entries, False, False, reach)
            self.assertEqual(result.detail[8]["V"], 160 - 127)
            self.assertEqual(result.residual[8], 127)
            sent = result.detail[8]["V_sent"]
            self.assertEqual(result.dropped[0], 160 - sent - 127)


class GoodSenderTest(unittest.TestCase):

    def test_command_excludes_own_spill(self):
        # trim +31, share 63, R 127, stuck-on neighbour at the last pass
        entries = row_of({30: make_entry(GOOD, 31), 31: make_entry(STUCK)})
        shares = [0] * 64
        shares[30] = 63
        shares[31] = 63
        residuals = [0] * 64
        residuals[30] = 127
        result = expose(shares, residuals, entries, False, True, 2)
        item = result.detail[30]
        self.assertEqual(item["D0"], 190)
        self.assertEqual(item["V"], 19)
        self.assertEqual(item["V_sent"], 16)
        self.assertEqual(item["S_in"], -48)
        self.assertEqual(item["C1"], 126)
        self.assertEqual(item["E1"], 126)
        self.assertEqual(item["L1"], 0)
        self.assertEqual(result.ontimes[30], 126 * 95 // 64)

    def test_command_at_every_reach(self):
        for reach in REACHES:
            entries = row_of({30: make_entry(GOOD, 31), 31: make_entry(STUCK)})
            shares = [0] * 64
            shares[30] = 63
            shares[31] = 63
            residuals = [0] * 64
            residuals[30] = 127
            result = expose(shares, residuals, entries, False, True, reach)
            item = result.detail[30]
            sent = 2 * sum(truncated(19, weight) for weight in WEIGHTS[reach])
            received = truncated(63 - 255, WEIGHTS[reach][0])
            self.assertEqual(item["S_in"], received)
            self.assertEqual(item["C1"], 190 + received - sent)

    def test_negative_spill_taken_off_command(self):
        # good beamlet at the last pass with D0 = -112 takes back its negative spill
        entries = row_of({})
        shares = [0] * 64
        residuals = [0] * 64
        residuals[12] = -112
        result = expose(shares, residuals, entries, False, True, 2)
        item = result.detail[12]
        self.assertEqual(item["V"], -112)
        self.assertEqual(item["V_sent"], -112)
        self.assertEqual(item["C1"], 0)
        self.assertEqual(item["L1"], 0)


STATES = {
    "good": make_entry(GOOD, 0),
    "good_trim": make_entry(GOOD, 31),
    "dead": make_entry(DEAD),
    "stuck": make_entry(STUCK),
    "weak_low": make_entry(WEAK, -7, 90),
    "weak_high": make_entry(WEAK, 12, 200),
}
SENDERS = ("dead", "weak_low", "weak_high", "stuck")


class NeighbourTest(unittest.TestCase):

    def check_pair(self, sender, receiver, reach, first, last, eco1):
        entries = row_of({10: STATES[sender], 11: STATES[receiver]})
        shares = [0] * 64
        shares[10] = 60
        shares[11] = 20
        residuals = [0] * 64
        residuals[10] = 0 if first else 120
        residuals[11] = 0 if first else -30
        result = expose(shares, residuals, entries, first, last, reach, eco1)

        # sender, derived again
        d_sender = shares[10] + residuals[10]
        l0 = d_sender - model.delivered(STATES[sender], d_sender)
        v = l0 if last else l0 - model.sat8(l0)
        self.assertEqual(result.detail[10]["V"], v)
        self.assertEqual(result.detail[10]["V_sent"], 2 * sum(truncated(v, weight) for weight in WEIGHTS[reach]))

        # receiver
        state, _, w = model.entry_fields(STATES[receiver])
        refused = eco1 and state == WEAK and w < 128
        expected_in = 0 if refused else truncated(v, WEIGHTS[reach][0])
        item = result.detail[11]
        self.assertEqual(item["S_in"], expected_in)
        own_sent = item["V_sent"]
        if state == GOOD:
            command = item["D0"] + expected_in - own_sent
        else:
            command = item["D0"] + expected_in - min(own_sent, 0)
        self.assertEqual(item["C1"], command)
        self.assertEqual(item["E1"], model.delivered(STATES[receiver], command))
        self.assertEqual(item["L1"], item["D0"] + expected_in - item["E1"] - own_sent)
        self.assertEqual(result.ontimes[11], model.ontime(STATES[receiver], command))
        if refused and sender != "weak_low":
            self.assertEqual(result.refused, truncated(v, WEIGHTS[reach][0]))

        # row balance
        start = sum(shares) + (0 if first else sum(residuals))
        kept = 0 if last else sum(result.residual)
        self.assertEqual(start, sum(result.delivered) + kept + sum(result.dropped) + result.edge_loss)

    def test_senders_beside_receivers(self):
        for reach in REACHES:
            for sender in SENDERS:
                for receiver in STATES:
                    for first, last in ((True, False), (False, False), (False, True)):
                        for eco1 in (False, True):
                            with self.subTest(reach=reach, sender=sender, receiver=receiver,
                                              first=first, last=last, eco1=eco1):
                                self.check_pair(sender, receiver, reach, first, last, eco1)

    def test_engine_edges(self):
        for reach in REACHES:
            entries = row_of({0: make_entry(DEAD), 63: make_entry(DEAD)})
            shares = [0] * 64
            shares[0] = 50
            shares[63] = 50
            result = expose(shares, [0] * 64, entries, False, True, reach)
            one_side = sum(truncated(50, weight) for weight in WEIGHTS[reach])
            self.assertEqual(result.edge_loss, 2 * one_side)
            self.assertEqual(sum(result.delivered) + sum(result.dropped) + result.edge_loss, 100)

    def test_lane_edges_cross(self):
        entries = row_of({15: make_entry(DEAD), 16: make_entry(STUCK)})
        shares = [0] * 64
        shares[15] = 40
        shares[16] = 40
        result = expose(shares, [0] * 64, entries, False, True, 2)
        self.assertEqual(result.detail[16]["S_in"], 10)
        self.assertEqual(result.detail[15]["S_in"], truncated(40 - 255, 1 / 4))
        self.assertEqual(result.detail[17]["S_in"], truncated(40 - 255, 1 / 4) + truncated(40, 1 / 4))
        self.assertEqual(sum(result.delivered) + sum(result.dropped) + result.edge_loss, 80)


class BalanceTest(unittest.TestCase):

    def random_map(self, generator):
        status = model.StatusMap(make_entry(GOOD, generator.randint(-32, 31)))
        for _ in range(400):
            state = generator.choice((GOOD, GOOD, DEAD, STUCK, WEAK))
            entry = make_entry(state, generator.randint(-32, 31), generator.randint(0, 255))
            status.write(generator.randrange(64), generator.randrange(64), entry)
        return status

    def test_tiles(self):
        generator = random.Random(11)
        status = self.random_map(generator)
        for reach in REACHES:
            for stagger in (1, 3, 8):
                for eco1, eco2 in ((False, False), (True, True)):
                    image = [[generator.randint(0, 255) for _ in range(64)] for _ in range(64)]
                    options = model.Options(stagger=stagger, spill_reach=reach, eco1=eco1, eco2=eco2)
                    result = model.expose_tile(image, status, options)
                    with self.subTest(reach=reach, stagger=stagger, eco1=eco1):
                        self.assertEqual(result.input_dose,
                                         result.delivered + sum(result.dropped) + result.edge_loss)
                        self.assertEqual(result.clamps, 0)
                        self.assertEqual(len(result.rows), 256)
                        if eco1:
                            self.assertNotEqual(result.refused, 0)

    def test_tiles_back_to_back(self):
        generator = random.Random(5)
        status = self.random_map(generator)
        images = [[[generator.randint(0, 255) for _ in range(64)] for _ in range(64)] for _ in range(2)]
        options = model.Options(stagger=2)
        rows, totals = model.expose_tiles(images, status, options)
        single = [model.expose_tile(image, status, options) for image in images]
        self.assertEqual(rows, single[0].rows + single[1].rows)
        self.assertEqual(totals["edge_loss"], single[0].edge_loss + single[1].edge_loss)
        self.assertEqual(totals["dropped"], [a + b for a, b in zip(single[0].dropped, single[1].dropped)])

    def test_heavy_tile(self):
        status = model.StatusMap(make_entry(GOOD, 31))
        status.fill_row(2, make_entry(DEAD))
        status.fill_row(18, make_entry(DEAD))
        image = [[255] * 64 for _ in range(64)]
        for reach in REACHES:
            result = model.expose_tile(image, status, model.Options(stagger=1, spill_reach=reach))
            self.assertGreater(result.events["cmax_limit"], 0)
            self.assertEqual(result.input_dose, result.delivered + sum(result.dropped) + result.edge_loss)


class RefusalTest(unittest.TestCase):
    """CTRL.REFUSE_SPILL: every pixel of a row that takes it refuses every share."""

    def row_with_senders(self):
        # dead senders inside lane 1 and on both sides of the lane 0/1 and 2/3 boundaries,
        # a stuck-on sender at 47 beside lane 3, and senders at the engine's edges
        entries = row_of({0: make_entry(DEAD), 15: make_entry(DEAD), 16: make_entry(STUCK),
                          20: make_entry(DEAD), 47: make_entry(STUCK), 48: make_entry(WEAK, 3, 60),
                          63: make_entry(DEAD), 30: make_entry(WEAK, -4, 200)})
        shares = [(7 * k) % 60 + 3 for k in range(64)]
        residuals = [(11 * k) % 200 - 100 for k in range(64)]
        return entries, shares, residuals

    def test_row_refuses_every_share(self):
        entries, shares, residuals = self.row_with_senders()
        for reach in REACHES:
            for eco1 in (False, True):
                for first, last in ((True, False), (False, False), (False, True)):
                    with self.subTest(reach=reach, eco1=eco1, first=first, last=last):
                        plain = expose(shares, residuals, entries, first, last, reach, eco1)
                        refused = expose(shares, residuals, entries, first, last, reach, eco1, refuse=True)
                        # senders spill as before, and what leaves the engine is the same
                        self.assertEqual([item["V_sent"] for item in refused.detail],
                                         [item["V_sent"] for item in plain.detail])
                        self.assertEqual(refused.edge_loss, plain.edge_loss)
                        self.assertTrue(all(item["S_in"] == 0 for item in refused.detail))
                        # every share addressed to a position inside the engine is refused
                        inbound = 0
                        for k, item in enumerate(refused.detail):
                            pieces, _ = model.spill_shares(item["V"], reach)
                            for distance, piece in enumerate(pieces, start=1):
                                inbound += piece * ((k - distance >= 0) + (k + distance < 64))
                        self.assertEqual(refused.refused, inbound)
                        self.assertNotEqual(refused.refused, 0)
                        # each pixel is what it would be with no share addressed to it
                        for k, item in enumerate(refused.detail):
                            state = model.entry_fields(entries[k])[0]
                            own = item["V_sent"] if state == GOOD else min(item["V_sent"], 0)
                            self.assertEqual(item["C1"], item["D0"] - own)
                            self.assertEqual(refused.ontimes[k], model.ontime(entries[k], item["C1"]))
                        start = sum(shares) + (0 if first else sum(residuals))
                        kept = 0 if last else sum(refused.residual)
                        self.assertEqual(start, sum(refused.delivered) + kept + sum(refused.dropped)
                                         + refused.edge_loss)

    def test_refused_share_counts_in_receiving_lane(self):
        # a dead sender at 16 (lane 1) spills into 14 and 15 (lane 0) over the bus, and into 17 and 18
        entries = row_of({16: make_entry(DEAD)})
        shares = [0] * 64
        shares[16] = 60
        plain = expose(shares, [0] * 64, entries, False, True, 2)
        refused = expose(shares, [0] * 64, entries, False, True, 2, refuse=True)
        for k in (14, 15, 17, 18):
            self.assertEqual(plain.detail[k]["S_in"], 15)
            self.assertEqual(refused.detail[k]["S_in"], 0)
        self.assertEqual(plain.dropped, [0, 0, 0, 0])
        self.assertEqual(refused.refused, 60)
        self.assertEqual(refused.dropped, [30, 30, 0, 0])
        self.assertEqual(sum(plain.delivered), 60)
        self.assertEqual(sum(refused.delivered), 0)
        self.assertEqual(refused.ontimes[14], 0)
        self.assertEqual(plain.ontimes[14], 15)

    def test_accept_decode(self):
        # accept = !REFUSE_SPILL && (state != weak || w[7]) with ECO 1, !REFUSE_SPILL without
        for state in (GOOD, DEAD, STUCK, WEAK):
            for w in (0, 1, 90, 127, 128, 129, 200, 255):
                for eco1 in (False, True):
                    for refuse in (False, True):
                        options = model.Options(eco1=eco1)
                        expected = not refuse and (not eco1 or state != WEAK or w >= 128)
                        self.assertEqual(model.accepts(make_entry(state, 5, w), refuse, options), expected,
                                         (state, w, eco1, refuse))

    def test_schedule(self):
        refusal = model.Refusal(False, ((40, True), (200, False)))
        self.assertEqual([refusal.at(cycle) for cycle in (0, 39, 40, 199, 200, 255)],
                         [False, False, True, True, False, False])
        self.assertFalse(refusal.final)
        self.assertTrue(model.Refusal(True).at(255))
        self.assertTrue(model.Refusal(False, ((255, True),)).final)
        self.assertEqual(model.as_refusal(None), model.Refusal(False))
        self.assertEqual(model.as_refusal(True), model.Refusal(True))
        with self.assertRaises(ValueError):
            model.Refusal(False, ((100, True), (50, False)))
        with self.assertRaises(ValueError):
            model.Refusal(False, ((256, True),))

    def random_map(self, generator):
        status = model.StatusMap(make_entry(GOOD, generator.randint(-32, 31)))
        for _ in range(500):
            state = generator.choice((GOOD, DEAD, STUCK, WEAK, WEAK))
            entry = make_entry(state, generator.randint(-32, 31), generator.randint(0, 255))
            status.write(generator.randrange(64), generator.randrange(64), entry)
        return status

    def test_balance_set_cleared_and_changed(self):
        generator = random.Random(17)
        status = self.random_map(generator)
        settings = {
            "cleared": model.Refusal(False),
            "set": model.Refusal(True),
            "set mid-tile": model.Refusal(False, ((37, True),)),
            "cleared mid-tile": model.Refusal(True, ((161, False),)),
            "toggled": model.Refusal(False, ((3, True), (90, False), (91, True), (250, False))),
        }
        for reach in REACHES:
            for stagger in (1, 8):
                for eco1, eco2 in ((False, False), (True, True)):
                    image = [[generator.randint(0, 255) for _ in range(64)] for _ in range(64)]
                    options = model.Options(stagger=stagger, spill_reach=reach, eco1=eco1, eco2=eco2)
                    results = {name: model.expose_tile(image, status, options, refusal)
                               for name, refusal in settings.items()}
                    for name, result in results.items():
                        with self.subTest(reach=reach, stagger=stagger, eco1=eco1, eco2=eco2, setting=name):
                            self.assertEqual(result.input_dose,
                                             result.delivered + sum(result.dropped) + result.edge_loss)
                            self.assertEqual(result.clamps, 0)
                            self.assertEqual(result.refused_rows,
                                             sum(settings[name].at(cycle) for cycle in range(256)))
                    cleared, refused = results["cleared"], results["set"]
                    self.assertEqual(refused.refused_rows, 256)
                    self.assertEqual(cleared.refused_rows, 0)
                    self.assertNotEqual(refused.rows, cleared.rows)
                    # a row that passes before the change is the same as with the old setting
                    for name, before, change in (("set mid-tile", cleared, 37), ("cleared mid-tile", refused, 161)):
                        changed = results[name]
                        self.assertEqual(changed.rows[:change], before.rows[:change], name)
                        self.assertNotEqual(changed.rows[change:], before.rows[change:], name)

    def test_tiles_back_to_back_with_refusal(self):
        generator = random.Random(23)
        status = self.random_map(generator)
        images = [[[generator.randint(0, 255) for _ in range(64)] for _ in range(64)] for _ in range(3)]
        refusals = [model.Refusal(False, ((120, True),)), True, model.Refusal(True, ((10, False),))]
        options = model.Options(stagger=3)
        rows, totals = model.expose_tiles(images, status, options, refusals)
        single = [model.expose_tile(image, status, options, refusal) for image, refusal in zip(images, refusals)]
        self.assertEqual(rows, sum((result.rows for result in single), []))
        self.assertEqual(totals["dropped"], [sum(parts) for parts in zip(*(result.dropped for result in single))])
        with self.assertRaises(ValueError):
            model.expose_tiles(images, status, options, refusals[:2])

    def test_balance_check_fails_on_a_lost_share(self):
        # the tile's balance check catches a refused share that no counter takes
        original = model.expose_row

        def losing(*args, **kwargs):
            result = original(*args, **kwargs)
            if result.refused:
                result.dropped[0] -= 1
            return result

        generator = random.Random(3)
        status = self.random_map(generator)
        image = [[generator.randint(0, 255) for _ in range(64)] for _ in range(64)]
        model.expose_row = losing
        try:
            model.expose_tile(image, status, model.Options(), False)
            with self.assertRaises(AssertionError):
                model.expose_tile(image, status, model.Options(), model.Refusal(False, ((128, True),)))
        finally:
            model.expose_row = original


class RasterInputTest(unittest.TestCase):

    def image(self, seed):
        generator = random.Random(seed)
        return [[generator.randint(0, 255) for _ in range(64)] for _ in range(64)]

    def test_tiles_in_order(self):
        raster = model.RasterInput()
        first, second = self.image(1), self.image(2)
        for beat in model.tile_beats(first, 0) + model.tile_beats(second, 1):
            raster.take(beat)
        self.assertEqual(raster.completed, [first, second])
        self.assertEqual(raster.discards, 0)

    def test_dropped_beat(self):
        raster = model.RasterInput()
        beats = model.tile_beats(self.image(1), 5)
        del beats[100]
        for beat in beats:
            raster.take(beat)
        self.assertEqual(raster.completed, [])
        self.assertEqual(raster.discards, 256 - 104)
        self.assertTrue(raster.tag_error)

        # the same tag again is no tile start
        for beat in model.tile_beats(self.image(2), 5):
            raster.take(beat)
        self.assertEqual(raster.discards, 256 - 104 + 256)
        image = self.image(3)
        for beat in model.tile_beats(image, 6):
            raster.take(beat)
        self.assertEqual(raster.completed, [image])

    def test_start_abandons_open_tile(self):
        raster = model.RasterInput()
        for beat in model.tile_beats(self.image(1), 3)[:100]:
            raster.take(beat)
        image = self.image(2)
        for beat in model.tile_beats(image, 4):
            raster.take(beat)
        self.assertEqual(raster.completed, [image])
        self.assertEqual(raster.discards, 0)
        self.assertFalse(raster.tag_error)

    def test_reset_makes_any_tag_new(self):
        raster = model.RasterInput()
        beats = model.tile_beats(self.image(1), 8)
        for beat in beats[:120]:
            raster.take(beat)
        raster.reset()
        for beat in beats[120:]:
            raster.take(beat)
        self.assertEqual(raster.discards, 136)
        image = self.image(2)
        for beat in model.tile_beats(image, 8):
            raster.take(beat)
        self.assertEqual(raster.completed, [image])


if __name__ == "__main__":
    unittest.main()

# Self-test of the reference model: python3 tests/model/test_model.py

import os
import sys
import unittest

sys.dont_write_bytecode = True

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import kmr_model as model  # noqa: E402


def pixel(guide, key=None, user=False, last=False):
    key = guide if key is None else key
    word = guide | model.GUIDE_VALID | (key << model.KEY_SHIFT) | model.KEY_VALID
    if user:
        word |= model.GUIDE_USER | model.KEY_USER
    if last:
        word |= model.GUIDE_LAST | model.KEY_LAST
    return word


def start_words():
    return [model.CORE_RESET | model.CONTROL_RESET] * 10


def frame_words(width, height, value=500, line_gap=0):
    words = []
    for row in range(height):
        for column in range(width):
            words.append(pixel(value + column, user=row == 0 and column == 0, last=column == width - 1))
        words.extend([0] * line_gap)
    return words


def setup_writes(width, height, control=3, cycle=24):
    return [
        (cycle, model.FRAME_SIZE, width | height << 16),
        (cycle + 16, model.CTRL, control),
    ]


def pad_to(words, cycle):
    assert len(words) <= cycle
    words.extend([0] * (cycle - len(words)))


def transfer_cycle(word):
    return word >> model.ENTRY_CYCLE_SHIFT


def next_start(words, writes, margin=12):
    frame = model.StreamInput(words, writes).run().frames[-1]
    end = frame.completion if frame.fate == "complete" else frame.end + 64
    pad_to(words, end + 1 + margin)


def blended_with(outcome, frame, previous):
    states = model.refine(model.filled(frame.guide), model.filled(frame.key), frame.shadow)
    return [
        [model.temporal_blend(state, old, frame.shadow.wt) for state, old in zip(line, old_line)]
        for line, old_line in zip(states, outcome.mattes[previous])
    ]


def frame_transfers(outcome, number):
    base = sum(frame.width * frame.height for frame in outcome.frames[:number])
    frame = outcome.frames[number]
    return outcome.transfers[base:base + frame.width * frame.height]


def sent_transfers(outcome, number):
    words = frame_transfers(outcome, number)
    return [(index, transfer_cycle(word), word) for index, word in enumerate(words) if transfer_cycle(word)]


def matte_stream(outcome):
    items = []
    for number in range(len(outcome.frames)):
        for index, cycle, word in sent_transfers(outcome, number):
            items.append((cycle, number, index, word))
    return sorted(items)


class Arithmetic(unittest.TestCase):

    def test_reciprocal_end_points(self):
        # 2^25 / 513 = 65408.1 and 2^25 / 1023 = 32800.03
        table = model.recip_table(256)
        self.assertEqual(len(table), 256)
        self.assertEqual(table[0], 65408)
        self.assertEqual(table[255], 32800)
        self.assertEqual(model.recip_table(128)[0], 65281)
        self.assertEqual(model.recip_table(128)[127], 32832)
        self.assertEqual(model.recip_table(512)[0], 65472)
        self.assertEqual(model.recip_table(512)[511], 32784)

        # 2^25 / 527 = 63670.6 and 2^25 / 607 = 55279.1
        self.assertEqual(table[7], 63671)
        self.assertEqual(table[47], 55279)

    def test_leading_one_and_index(self):
        self.assertEqual(model.leading_one(1), 0)
        self.assertEqual(model.recip_index(1, 256), 0)
        self.assertEqual(model.recip_index(3, 256), 128)
        self.assertEqual(model.recip_index(540000, 256), 7)
        self.assertEqual(model.leading_one(540000), 19)
        self.assertEqual(model.recip_index((1 << 24) + (1 << 23), 256), 128)
        self.assertEqual(model.recip_index((1 << 24) + (1 << 23), 512), 256)
        self.assertEqual(model.leading_one((1 << 25) - 1), 24)

    def test_flat_region(self):
        # I = p = 600 gives a = 0, ob = 556, q = 600
        table = model.recip_table()
        sums = (5400, 5400, 3240000, 3240000)
        self.assertEqual(model.coefficient(*sums, 1024, table), (0, 556))
        self.assertEqual(model.coefficient(*sums, 0, table), (0, 556))
        self.assertEqual(model.apply_sample(0, 9 * 556, 600), 600)

        plane = [[600] * 8 for _ in range(4)]
        shadow = model.Shadow(1, 0, 0, 8, 4, 1024, 64, 32, 128)
        self.assertEqual(model.refine(plane, plane, shadow), plane)

    def test_unit_gain(self):
        # columns 500, 600, 700 with p = I: V = C = 540000
        table = model.recip_table()
        guide = [[500, 600, 700]] * 3
        sums = model.moment_sums(guide, guide)[1][1]
        self.assertEqual(sums, (5400, 5400, 3300000, 3300000))
        self.assertEqual(model.coefficient(*sums, 0, table), (128, 512))

        # D = 621000 with eps 1000, a = 29984877728 >> 28
        self.assertEqual(model.coefficient(*sums, 1000, table)[0], 111)

        # Q = 1152 * 188 + 256 * 4608 - 589824 = 806400
        self.assertEqual(model.apply_sample(9 * 128, 9 * 512, 700), 700)

    def test_rounding_constants(self):
        # gain one half at I = 1023 is 255.5, rounded up
        self.assertEqual(model.apply_sample(9 * 64, 9 * 256, 1023), 256)

        # key 1 over guide 512 is b' = 1, held as ob = 257 (b' = 2)
        table = model.recip_table()
        self.assertEqual(model.coefficient(4608, 9, 9 * 512 * 512, 9 * 512, 1024, table), (0, 257))

    def test_gain_clamp(self):
        # guide steps by one code, key by 1023
        table = model.recip_table()
        guide = [[600, 601, 601]] * 3
        key = [[0, 1023, 1023]] * 3
        sums = model.moment_sums(guide, key)[1][1]
        gain, offset = model.coefficient(*sums, 0, table)
        self.assertEqual(gain, 511)
        gain, offset = model.coefficient(*sums, 65535, table)
        self.assertEqual(gain, 0)

    def test_edge_replication(self):
        plane = [[1, 2, 3], [4, 5, 6]]
        self.assertEqual(model.window(plane, 0, 0), [1, 1, 2, 1, 1, 2, 4, 4, 5])
        self.assertEqual(model.window(plane, 2, 1), [2, 3, 3, 5, 6, 6, 5, 6, 6])

    def test_shrink_grow(self):
        plane = [[0, 0, 0, 0], [0, 900, 0, 0], [0, 0, 0, 0]]
        self.assertEqual(model.step_value(1), 1)
        self.assertEqual(model.step_value(2), -2)
        self.assertEqual(model.step_value(3), -1)
        grown = model.shrink_grow(plane, 1)
        self.assertEqual(grown[0], [900, 900, 900, 0])
        self.assertEqual(model.shrink_grow(grown, 3)[0], [900, 900, 0, 0])
        self.assertEqual(model.shrink_grow(plane, 0), plane)

    def test_blur_values(self):
        self.assertEqual(model.blur_weight(500, 400, 64, 32), 256)
        self.assertEqual(model.blur_weight(410, 400, 64, 32), 84)
        self.assertEqual(model.blur_weight(400, 400, 300, 0), 256)
        self.assertEqual(model.blur_step_plain(100, 900, 64), 300)
        self.assertEqual(model.blur_step_plain(900, 100, 64), 700)
        self.assertEqual(model.blur_line([800, 0, 0], 64, 0), [800, 600, 450])
        self.assertEqual(model.blur_step_plain(200, 201, 128), 201)
        self.assertEqual(model.blur_step_plain(201, 200, 128), 201)

    def test_blur_forms_agree(self):
        samples = list(range(0, 1024, 17)) + [1023]
        for weight in range(257):
            for state in samples:
                for sample in samples:
                    plain = model.blur_step_plain(state, sample, weight)
                    restructured = model.blur_step_restructured(state, sample, weight)
                    self.assertEqual(plain, restructured)

    def test_temporal(self):
        self.assertEqual(model.temporal_blend(600, 200, 0), 200)
        self.assertEqual(model.temporal_blend(600, 200, 256), 600)
        self.assertEqual(model.temporal_blend(600, 200, 511), 600)
        self.assertEqual(model.temporal_blend(600, 200, 128), 400)
        self.assertEqual(model.temporal_blend(200, 600, 128), 400)

        # half way between 200 and 201 rounds up either way
        self.assertEqual(model.temporal_blend(201, 200, 128), 201)
        self.assertEqual(model.temporal_blend(200, 201, 128), 201)

    def test_shadow_clamps(self):
        values = dict(model.RESET_VALUES)
        values[model.FRAME_SIZE] = 3 | 2 << 16
        shadow = model.Shadow.from_registers(values)
        self.assertEqual((shadow.width, shadow.height), (8, 4))
        values[model.FRAME_SIZE] = 2047 | 2047 << 16
        shadow = model.Shadow.from_registers(values)
        self.assertEqual((shadow.width, shadow.height), (1280, 2047))


class StreamTiming(unittest.TestCase):

    def test_completion_and_blend(self):
        # W 8, H 4 back to back from cycle 100, T = 8
        words = start_words()
        pad_to(words, 100)
        words += frame_words(8, 4)
        completion = 100 + 3 * 8 + 3 * 8 + 8 - 1 + 31
        pad_to(words, completion + 10)
        words += frame_words(8, 4, value=300)
        outcome = model.expected(words, setup_writes(8, 4))
        first, second = outcome.frames
        self.assertEqual(first.period, 8)
        self.assertEqual(first.completion, completion)
        self.assertEqual(first.fate, "complete")
        self.assertFalse(first.blended)
        self.assertTrue(second.blended)
        self.assertEqual(outcome.ready_cycles, (32, 32))
        self.assertEqual(outcome.prev_transfers, (32, 32))
        self.assertEqual(outcome.status, 0)
        self.assertEqual(outcome.store_entries, list(range(32, 64)))
        self.assertEqual(outcome.transfers[0] & 0x3C00, model.ENTRY_USER)
        self.assertEqual(outcome.transfers[7] & 0x3C00, model.ENTRY_LAST)
        self.assertEqual(outcome.transfers[32] & 0x3C00, model.ENTRY_USER | model.ENTRY_ASKS)

        # 3T + 31 after the input, the last one as the frame completes
        self.assertEqual(transfer_cycle(outcome.transfers[0]), 100 + 3 * 8 + 31)
        self.assertEqual(transfer_cycle(outcome.transfers[31]), completion)

        # one missing pixel with lines back to back: the rest of the frame is not blended
        starved = model.expected(words, setup_writes(8, 4), store=[(model.STORE_WITHHOLD, 0)])
        states = model.refine(model.filled(second.guide), model.filled(second.key), second.shadow)
        self.assertEqual(starved.status, model.PREV_UNDERFLOW)
        self.assertEqual(starved.mattes[1], states)
        self.assertEqual(starved.prev_transfers, (32, 32))
        self.assertEqual(starved.store_entries, list(range(32, 64)))

    def test_early_frame_start(self):
        words = start_words()
        pad_to(words, 100)
        words += frame_words(8, 4)
        completion = 100 + 3 * 8 + 3 * 8 + 8 - 1 + 31
        pad_to(words, completion - 20)
        words += frame_words(8, 4, value=300)
        outcome = model.expected(words, setup_writes(8, 4))
        self.assertEqual(outcome.frames[0].fate, "abandoned")
        self.assertFalse(outcome.frames[1].blended)
        self.assertEqual(outcome.status, model.EARLY_SOF)
        self.assertTrue(all(word & model.ENTRY_MARK for word in outcome.transfers[:32]))
        self.assertFalse(any(word & model.ENTRY_MARK for word in outcome.transfers[32:]))

    def test_starts_in_consecutive_cycles(self):
        # A from 100 sends matte k at 155 + k, one-pixel starts from 160, then C
        for run in (2, 3):
            words = start_words()
            pad_to(words, 100)
            words += frame_words(8, 4)
            pad_to(words, 160)
            words += [pixel(300, user=True)] * (run - 1)
            last_start = len(words)
            words += frame_words(8, 4, value=600)
            outcome = model.expected(words, setup_writes(8, 4))
            self.assertEqual([frame.start for frame in outcome.frames], [100] + list(range(160, last_start + 1)))
            self.assertEqual([frame.fate for frame in outcome.frames], ["abandoned"] * run + ["complete"])
            self.assertFalse(outcome.frames[-1].blended)
            self.assertEqual(outcome.status, model.EARLY_SOF)

            # A up to 160 for certain, 161 and 162 optional
            first = sent_transfers(outcome, 0)
            self.assertEqual([index for index, cycle, word in first], list(range(8)), run)
            self.assertEqual([cycle for index, cycle, word in first], list(range(155, 163)), run)
            self.assertEqual([bool(word & model.ENTRY_OPTIONAL) for index, cycle, word in first], [False] * 6 + [True] * 2)
            for number in range(1, run):
                self.assertEqual(sent_transfers(outcome, number), [])

            # after 162 only C, TUSER on its first transfer alone
            later = [item for item in matte_stream(outcome) if item[0] > 162]
            self.assertEqual([(cycle, number, index) for cycle, number, index, word in later], [(last_start + 55 + k, run, k) for k in range(32)], run)
            self.assertEqual([bool(word & model.ENTRY_USER) for cycle, number, index, word in later], [True] + [False] * 31)

    def test_reset_in_grace_cycles(self):
        # B cuts A at 160 and a core reset follows in cycle 160 + after
        for after, last in ((1, 161), (2, 162), (3, 162)):
            words = start_words()
            pad_to(words, 100)
            words += frame_words(8, 4)
            pad_to(words, 160)
            words += frame_words(8, 4, value=300)[:4]
            words[160 + after - model.SYNC_DELAY] |= model.CORE_RESET
            pad_to(words, 200)
            outcome = model.expected(words, setup_writes(8, 4))
            self.assertEqual([frame.fate for frame in outcome.frames][:2], ["abandoned", "reset"], after)

            # A certain up to 160, optional after it up to the reset
            first = sent_transfers(outcome, 0)
            self.assertEqual([cycle for index, cycle, word in first], list(range(155, last + 1)), after)
            self.assertEqual([bool(word & model.ENTRY_OPTIONAL) for index, cycle, word in first], [False] * 6 + [True] * (last - 160), after)

    def test_start_after_early_start(self):
        # B cuts A at 160, C cuts B two cycles later or in B's drain at 220
        for second_start, certain in ((162, 0), (220, 6)):
            words = start_words()
            pad_to(words, 100)
            words += frame_words(8, 4)
            pad_to(words, 160)
            words += frame_words(8, 4, value=300)[:second_start - 160]
            pad_to(words, second_start)
            words += frame_words(8, 4, value=600)
            outcome = model.expected(words, setup_writes(8, 4))
            self.assertEqual([frame.start for frame in outcome.frames], [100, 160, second_start])
            self.assertEqual([frame.fate for frame in outcome.frames], ["abandoned", "abandoned", "complete"])
            self.assertEqual([frame.blended for frame in outcome.frames], [False, False, False])
            self.assertEqual(outcome.status, model.EARLY_SOF)

            first = sent_transfers(outcome, 0)
            self.assertEqual([(index, cycle) for index, cycle, word in first], [(k, 155 + k) for k in range(8)], second_start)

            # B's matte k at 215 + k, a prefix up to two cycles after C's start
            second = sent_transfers(outcome, 1)
            length = 0 if certain == 0 else certain + 2
            self.assertEqual([(index, cycle) for index, cycle, word in second], [(k, 215 + k) for k in range(length)], second_start)
            self.assertEqual([bool(word & model.ENTRY_OPTIONAL) for index, cycle, word in second], [False] * certain + [True] * (length - certain))

            later = [item for item in matte_stream(outcome) if item[0] > second_start + 2]
            self.assertEqual([(cycle, number, index) for cycle, number, index, word in later], [(second_start + 55 + k, 2, k) for k in range(32)], second_start)
            self.assertEqual([bool(word & model.ENTRY_USER) for cycle, number, index, word in later], [True] + [False] * 31)

    def test_short_and_long_lines(self):
        words = start_words()
        pad_to(words, 100)
        frame = frame_words(8, 4, line_gap=10)

        # row 1 ends at column 2, row 2 runs three pixels long
        short = frame[18:21]
        short[-1] |= model.GUIDE_LAST | model.KEY_LAST
        long = frame[36:44] + [pixel(1), pixel(2), pixel(3, last=True)]
        long[7] &= ~(model.GUIDE_LAST | model.KEY_LAST)
        words += frame[:18] + short + [0] * 15 + long + [0] * 10 + frame[54:]
        outcome = model.expected(words, setup_writes(8, 4))
        self.assertEqual(outcome.status, model.SHORT_LINE | model.LONG_LINE)
        frame_guide = model.filled(outcome.frames[0].guide)
        self.assertEqual(frame_guide[1], [500, 501, 502, 502, 502, 502, 502, 502])
        self.assertEqual(frame_guide[2], [500 + column for column in range(8)])

    def test_stray_and_disabled(self):
        words = start_words()
        pad_to(words, 60)
        words += [pixel(100)] * 4
        pad_to(words, 200)
        words += [pixel(100)] * 4
        writes = setup_writes(8, 4, cycle=100)
        outcome = model.expected(words, writes)
        self.assertEqual(outcome.status, model.STRAY)
        outcome = model.expected(words, setup_writes(8, 4, control=0, cycle=100))
        self.assertEqual(outcome.status, 0)

    def test_write_takes_effect_after_eight_cycles(self):
        writes = [(24, model.FRAME_SIZE, 8 | 4 << 16), (100, model.CTRL, 1)]
        for offset, taken in ((7, False), (8, True)):
            words = start_words()
            pad_to(words, 100 + offset)
            words += frame_words(8, 4)
            stream = model.StreamInput(words, writes).run()
            self.assertEqual(len(stream.frames) == 1, taken)

    def test_reset_synchronizer(self):
        # rst_n low in cycles 200 to 203, so the core is in reset in 202 to 205
        words = start_words()
        pad_to(words, 200)
        words += [model.CORE_RESET] * 4
        for offset, taken in ((205, False), (206, True)):
            trial = list(words)
            pad_to(trial, offset)
            trial += frame_words(8, 4)
            stream = model.StreamInput(trial, setup_writes(8, 4)).run()
            self.assertEqual(bool(stream.frames) and stream.frames[0].start == offset, taken)

    def test_reset_stops_frame(self):
        words = start_words()
        pad_to(words, 100)
        words += frame_words(8, 4)[:20]
        words += [model.CORE_RESET] * 4
        pad_to(words, 200)
        words += frame_words(8, 4)
        outcome = model.expected(words, setup_writes(8, 4))
        self.assertEqual(outcome.frames[0].fate, "reset")
        self.assertEqual(outcome.frames[0].end, 122)
        self.assertFalse(outcome.frames[1].blended)
        self.assertEqual(len(outcome.transfers), 64)

    def test_single_idle_cycle(self):
        # an idle cycle after column 4 of row 3 delays the positions behind it by one
        plain = start_words()
        pad_to(plain, 100)
        plain += frame_words(8, 4, line_gap=40)
        held = start_words()
        pad_to(held, 100)
        frame = frame_words(8, 4, line_gap=40)
        held += frame[:3 * 48 + 5] + [0] + frame[3 * 48 + 5:]
        first = model.expected(plain, setup_writes(8, 4))
        second = model.expected(held, setup_writes(8, 4))
        self.assertEqual([word & 0x3FFF for word in first.transfers], [word & 0x3FFF for word in second.transfers])
        cycles = [transfer_cycle(word) for word in first.transfers[:8]]
        later = [transfer_cycle(word) for word in second.transfers[:8]]

        # matte (x, 0) leaves with the third position after (x, 3)
        self.assertEqual(later, [cycle + (column >= 2) for column, cycle in enumerate(cycles)])
        self.assertEqual(cycles[0], 100 + 3 * 48 + 3 + model.TRANSFER_DELAY)


class FrameStore(unittest.TestCase):

    def test_stale_store_after_enable(self):
        words = start_words()
        pad_to(words, 100)
        writes = setup_writes(8, 4)
        words += frame_words(8, 4)
        next_start(words, writes)
        words += frame_words(8, 4, value=300)
        next_start(words, writes)
        writes.append((len(words), model.CTRL, 0))
        writes.append((len(words) + 40, model.CTRL, 3))
        pad_to(words, len(words) + 80)
        words += frame_words(8, 4, value=600)
        next_start(words, writes)
        words += frame_words(8, 4, value=700)
        outcome = model.expected(words, writes)
        self.assertEqual([frame.blended for frame in outcome.frames], [False, True, False, True])

        # frame 2 discards frame 1, so frame 3 blends with frame 2
        self.assertEqual(outcome.mattes[3], blended_with(outcome, outcome.frames[3], 2))
        self.assertEqual(outcome.ready_cycles, (96, 96))
        self.assertEqual(outcome.prev_transfers, (96, 96))
        self.assertEqual(outcome.store_entries, list(range(96, 128)))

    def test_underflow_realigns(self):
        words = start_words()
        pad_to(words, 100)
        writes = setup_writes(8, 4)
        words += frame_words(8, 4, line_gap=32)
        next_start(words, writes)
        words += frame_words(8, 4, value=300, line_gap=32)
        next_start(words, writes)
        words += frame_words(8, 4, value=400, line_gap=32)
        store = [(model.STORE_WITHHOLD, 8 + 3)]
        outcome = model.expected(words, writes, store=store)
        states = model.refine(model.filled(outcome.frames[1].guide), model.filled(outcome.frames[1].key), outcome.frames[1].shadow)
        blended = blended_with(outcome, outcome.frames[1], 0)

        # row 1 from column 3 on is not blended, row 2 is
        self.assertEqual(outcome.mattes[1][1], blended[1][:3] + states[1][3:])
        self.assertEqual(outcome.mattes[1][2], blended[2])
        self.assertEqual(outcome.mattes[2], blended_with(outcome, outcome.frames[2], 1))
        self.assertEqual(outcome.status, model.PREV_UNDERFLOW)

        # the missed pixel goes in the cycle after the row's last request
        self.assertEqual(outcome.ready_cycles, (65, 65))
        trace = []
        stream = model.StreamInput(words, writes).run()
        schedules = []
        base = 0
        for frame in stream.frames:
            schedules.append(model.schedule_frame(frame, base, model.Options()))
            base += frame.width * frame.height
        model.simulate_store(stream, schedules, store, 4, False, trace)
        row_end = transfer_cycle(outcome.transfers[32 + 15]) - model.REQUEST_LEAD
        discards = [cycle for cycle, request, discard, *rest in trace if discard]
        self.assertEqual(discards, [row_end + 1])

    def test_discard_waits_for_a_withheld_pixel(self):
        # the stale pixel is missing, so the discards alternate until it comes
        words = start_words()
        pad_to(words, 100)
        writes = setup_writes(8, 4)
        words += frame_words(8, 4, line_gap=32)
        next_start(words, writes)
        words += frame_words(8, 4, value=300, line_gap=32)
        store = [(model.STORE_WITHHOLD, 8 + 3), (model.STORE_WITHHOLD, 8 + 7)]
        outcome = model.expected(words, writes, store=store)
        self.assertEqual(outcome.prev_transfers, (32, 32))
        self.assertEqual(outcome.ready_cycles, (34, 34))

    def test_core_reset_empties_store(self):
        words = start_words()
        pad_to(words, 100)
        writes = setup_writes(8, 8)
        words += frame_words(8, 8, line_gap=8)
        next_start(words, writes)

        # blended frame stopped in row 6, with requests in flight
        words += frame_words(8, 8, value=300, line_gap=8)[:16 * 6 + 4]
        words += [model.CORE_RESET] * 8
        pad_to(words, len(words) + 20)
        words += frame_words(8, 8, value=400, line_gap=8)
        next_start(words, writes)
        words += frame_words(8, 8, value=500, line_gap=8)
        outcome = model.expected(words, writes)
        self.assertEqual([frame.fate for frame in outcome.frames], ["complete", "reset", "complete", "complete"])
        self.assertEqual([frame.blended for frame in outcome.frames], [False, True, False, True])
        self.assertEqual(outcome.mattes[3], blended_with(outcome, outcome.frames[3], 2))
        self.assertEqual(outcome.store_entries, list(range(192, 256)))

        # frame 1 sends nothing after the reset
        reset = outcome.frames[1].end
        sent = [transfer_cycle(word) for word in outcome.transfers[64:128] if transfer_cycle(word)]
        self.assertTrue(sent and max(sent) <= reset)

    def test_stale_load_at_own_start(self):
        # P from 100 leaves 32 pixels in the store, the next start is at 200
        cases = [
            (1, 0, [False, False]),
            (3, 1, [False, True, False]),
            (3, 2, [False, True, False]),
            (3, 3, [False, True, False]),
        ]
        for control, delay, blended in cases:
            words = start_words()
            pad_to(words, 100)
            words += frame_words(8, 4)
            pad_to(words, 200)
            words += frame_words(8, 4, value=300)[:delay]
            words += frame_words(8, 4, value=600)
            traces = []
            outcome = model.expected(words, setup_writes(8, 4, control=control), traces=traces)
            start = 200 + delay
            self.assertEqual(outcome.frames[-1].start, start)
            self.assertEqual([frame.blended for frame in outcome.frames], blended)

            # stale 32 from the edge ending start + 4, so discards run from start + 6
            for trace in traces:
                ready = [item for item in trace if item[1] or item[2]]
                self.assertEqual([cycle for cycle, *rest in ready], list(range(start + 6, start + 38)), (control, delay))
                self.assertFalse(any(item[1] for item in ready))
                self.assertEqual(ready[0][4:], (32, 32))
                self.assertEqual(ready[-1][4:], (1, 1))
            self.assertEqual(outcome.ready_cycles, (32, 32))
            self.assertEqual(outcome.prev_transfers, (32, 32))
            self.assertEqual(outcome.store_entries, list(range(32 * len(blended) - 32, 32 * len(blended))))


class ShortLines(unittest.TestCase):

    def test_collision_abandons_frame(self):
        # row 4 of 6 ends at column 3 and row 5 follows at once
        words = start_words()
        pad_to(words, 100)
        writes = setup_writes(8, 6)
        frame = frame_words(8, 6)
        short = frame[32:36]
        short[-1] |= model.GUIDE_LAST | model.KEY_LAST
        words += frame[:32] + short + frame[40:]
        collision = 100 + 36
        next_start(words, writes)
        words += frame_words(8, 6, value=300)
        next_start(words, writes)
        words += frame_words(8, 6, value=400)
        outcome = model.expected(words, writes)
        first = outcome.frames[0]
        self.assertEqual((first.fate, first.end), ("collision", collision))
        self.assertEqual(first.positions[-1], collision)
        self.assertEqual([frame.blended for frame in outcome.frames], [False, False, True])
        self.assertEqual(outcome.status, model.SHORT_LINE | model.STRAY)

        # transfers of the positions made up to the pad, then none
        sent = [transfer_cycle(word) for word in outcome.transfers[:48] if transfer_cycle(word)]
        self.assertEqual(len(sent), 8 + 2)
        self.assertEqual(max(sent), collision + model.TRANSFER_DELAY)
        self.assertTrue(all(word & model.ENTRY_MARK for word in outcome.transfers[:48]))
        self.assertEqual(outcome.mattes[2], blended_with(outcome, outcome.frames[2], 1))

    def test_start_cuts_collided_frame(self):
        # row 4 of 6 ends at column 3, row 5 collides at 136, starts at 158 and 159
        words = start_words()
        pad_to(words, 100)
        frame = frame_words(8, 6)
        short = frame[32:36]
        short[-1] |= model.GUIDE_LAST | model.KEY_LAST
        words += frame[:32] + short + frame[40:41]
        pad_to(words, 158)
        words += [pixel(300, user=True)]
        words += frame_words(8, 6, value=600)
        writes = setup_writes(8, 6)
        outcome = model.expected(words, writes)
        self.assertEqual([frame.fate for frame in outcome.frames], ["collision", "abandoned", "complete"])
        self.assertEqual([frame.blended for frame in outcome.frames], [False, False, False])
        self.assertEqual(outcome.status, model.SHORT_LINE | model.STRAY | model.EARLY_SOF)

        # the start at 158 follows the collision, so only 159 is early
        stream = model.StreamInput(words, writes).run()
        before = model.final_status(stream, stream.events, (), stream.end_cycle, until=159)
        after = model.final_status(stream, stream.events, (), stream.end_cycle, until=160)
        self.assertEqual(before, model.SHORT_LINE | model.STRAY)
        self.assertEqual(after, model.SHORT_LINE | model.STRAY | model.EARLY_SOF)

        # of the ten at 155 + k, 158 is the last certain and 160 the last possible
        first = sent_transfers(outcome, 0)
        self.assertEqual([(index, cycle) for index, cycle, word in first], [(k, 155 + k) for k in range(6)])
        self.assertEqual([bool(word & model.ENTRY_OPTIONAL) for index, cycle, word in first], [False] * 4 + [True] * 2)
        self.assertEqual(sent_transfers(outcome, 1), [])

        later = [item for item in matte_stream(outcome) if item[0] > 160]
        self.assertEqual([(cycle, number, index) for cycle, number, index, word in later], [(159 + 55 + k, 2, k) for k in range(48)])
        self.assertEqual([bool(word & model.ENTRY_USER) for cycle, number, index, word in later], [True] + [False] * 47)

    def test_pixel_during_last_row_padding(self):
        words = start_words()
        pad_to(words, 100)
        writes = setup_writes(8, 4)
        frame = frame_words(8, 4)
        short = frame[24:27]
        short[-1] |= model.GUIDE_LAST | model.KEY_LAST
        words += frame[:24] + short + [0, 0, pixel(5)]
        outcome = model.expected(words, writes)
        self.assertEqual(outcome.frames[0].fate, "complete")
        self.assertEqual(outcome.status, model.SHORT_LINE | model.STRAY)
        self.assertEqual(model.filled(outcome.frames[0].guide)[3], [500, 501, 502] + [502] * 5)

    def test_clear_meets_error(self):
        words = start_words()
        pad_to(words, 100)
        words += [model.KEY_VALID]
        pad_to(words, 150)
        for handshake, expected in ((100, model.KEY_MISMATCH), (101, 0), (99, model.KEY_MISMATCH)):
            outcome = model.expected(words, setup_writes(8, 4), clears=[(handshake, model.KEY_MISMATCH)])
            self.assertEqual(outcome.status, expected, handshake)


class GuideKeyCheck(unittest.TestCase):

    def test_key_mismatch(self):
        # 8x4 from 100 with gaps of four, so pixel (3, 1) at 115 and an idle cycle at 108
        inside = pixel(503)
        cases = [
            (115, inside & ~model.KEY_VALID, model.KEY_MISMATCH),
            (115, inside | model.KEY_USER, model.KEY_MISMATCH),
            (115, inside | model.KEY_LAST, model.KEY_MISMATCH),
            (119, pixel(507, last=True) & ~model.KEY_LAST, model.KEY_MISMATCH),
            (100, pixel(500, user=True) & ~model.KEY_USER, model.KEY_MISMATCH),
            (108, model.KEY_VALID, model.KEY_MISMATCH),
            (115, pixel(503, key=100), 0),
            (108, model.GUIDE_USER, 0),
            (108, model.GUIDE_LAST, 0),
            (108, model.KEY_USER | model.KEY_LAST, 0),
            (108, 700 | model.GUIDE_USER | model.GUIDE_LAST | model.KEY_LAST, 0),
        ]
        writes = setup_writes(8, 4)
        for cycle, word, status in cases:
            words = start_words()
            pad_to(words, 100)
            words += frame_words(8, 4, line_gap=4)
            words[cycle] = word
            outcome = model.expected(words, writes)
            self.assertEqual(outcome.status, status, (cycle, hex(word)))
            self.assertEqual([frame.fate for frame in outcome.frames], ["complete"], (cycle, hex(word)))

            # set at the edge that ends the cycle after the offer
            stream = model.StreamInput(words, writes).run()
            edges = [model.final_status(stream, stream.events, (), stream.end_cycle, until=cycle + step) for step in (0, 1)]
            self.assertEqual(edges, [0, status], (cycle, hex(word)))

        # the key's data stands, whatever its flags
        words = start_words()
        pad_to(words, 100)
        words += frame_words(8, 4, line_gap=4)
        words[115] = pixel(503, key=100) & ~model.KEY_VALID
        frame = model.StreamInput(words, writes).run().frames[0]
        self.assertEqual((frame.guide[1][3], frame.key[1][3]), (503, 100))

    def test_key_mismatch_while_disabled(self):
        for word, status in ((model.KEY_VALID, model.KEY_MISMATCH), (model.GUIDE_USER | model.KEY_LAST, 0)):
            words = start_words()
            pad_to(words, 100)
            words += [word]
            pad_to(words, 150)
            outcome = model.expected(words, setup_writes(8, 4, control=0))
            self.assertEqual(outcome.status, status, hex(word))


if __name__ == "__main__":
    unittest.main()

# Reference model unit tests

import contextlib
import filecmp
import io
import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bse_model import (
    ADDRESS_BEAM_ENABLE_HI, ADDRESS_BEAM_ENABLE_LO, ADDRESS_CODEBOOK, ADDRESS_COMMIT, ADDRESS_CTRL,
    ADDRESS_ID, ADDRESS_INT_STATUS, ADDRESS_OCC_DELAY, ADDRESS_OVERLAP_COUNT, ADDRESS_DROPPED_RE,
    ADDRESS_RESULT_INFO, ADDRESS_RESULT_PAIR, ADDRESS_THRESHOLD,
    ADDRESS_WIN_LEN, ALL_BITS, BEAMS, ENERGY_MAX, LANES, OPCODE_APB_READ, OPCODE_APB_WRITE, OPCODE_CYCLE,
    OPCODE_DRAIN, OPCODE_IDLE, SHORTEST_SAFE_BLOCK, STEPS, TIMINGS, TRIG_TABLE, AmbiguousCase, Model,
    Sequence, Settings, angle_index, beam_contributions, block_energy, cosine, decode_command, derotate,
    encode_command, join_streams, modular_add, rotate, saturating_add, select_pairs, sine, split_streams,
)
import make_cases


def configured_model(delay=3, window_length=10, enables=1):
    model = Model(TIMINGS[0])
    model.write(ADDRESS_CTRL, 1)
    model.write(ADDRESS_OCC_DELAY, delay)
    model.write(ADDRESS_WIN_LEN, window_length)
    model.write(ADDRESS_BEAM_ENABLE_LO, enables & 0xFFFFFFFF)
    model.write(ADDRESS_BEAM_ENABLE_HI, enables >> 32)
    model.write(ADDRESS_COMMIT, 1)
    return model


def step_to(model, edge, **inputs):
    while model.time < edge:
        model.edge()
    model.edge(**inputs)


ONE_RE = join_streams([(1000, 0), (0, 0), (0, 0), (0, 0)])


class TrigTableTest(unittest.TestCase):

    def test_table_values(self):
        self.assertEqual(len(TRIG_TABLE), 65)
        self.assertEqual(TRIG_TABLE[0], 0)
        self.assertEqual(TRIG_TABLE[16], 49)
        self.assertEqual(TRIG_TABLE[32], 90)
        self.assertEqual(TRIG_TABLE[48], 117)
        self.assertEqual(TRIG_TABLE[64], 127)

    def test_quadrants(self):
        self.assertEqual([sine(angle) for angle in (0, 64, 128, 192)], [0, 127, 0, -127])
        self.assertEqual(sine(80), TRIG_TABLE[48])
        self.assertEqual(sine(144), -TRIG_TABLE[16])
        self.assertEqual(sine(208), -TRIG_TABLE[48])
        self.assertEqual(cosine(0), 127)
        self.assertEqual(cosine(192), 0)
        self.assertEqual(cosine(255), sine(63))


class SequenceTest(unittest.TestCase):

    def test_zadoff_chu_phase(self):
        settings = Settings()
        settings.seq_n = 7
        settings.seq_root = 3
        settings.seq_step0 = 3
        sequence = Sequence(settings)
        sequence.restart()
        phases = []
        for _ in range(8):
            phases.append(sequence.phase)
            sequence.advance()
        self.assertEqual(phases, [3 * n * (n + 1) // 2 % 7 for n in range(8)])

    def test_modular_add(self):
        self.assertEqual(modular_add(5, 6, 7), 4)
        self.assertEqual(modular_add(3, 3, 7), 6)
        self.assertEqual(modular_add(2047, 1, 0), 0)

    def test_angle_index(self):
        scale = (1 << 24) // 139
        self.assertEqual(angle_index(1, scale), 1)
        self.assertEqual(angle_index(138, scale), 254)
        self.assertEqual(angle_index(1626, (1 << 24) // 1627), 255)


class DataPathTest(unittest.TestCase):

    def test_hand_worked_re(self):
        # Derotate by 45 degrees, then turn by 315 degrees back to the real axis
        self.assertEqual(derotate(1000, 0, 32), (703, 703))
        self.assertEqual(derotate(-1000, 0, 32), (-704, -704))
        self.assertEqual(rotate(703, 703, 7), (994, 0))
        contributions = beam_contributions(ONE_RE, 32, [7] + [0] * 63, 1)
        self.assertEqual(contributions, {0: (994, 0)})
        self.assertEqual(block_energy(994, 0), 15)

    def test_rotation_by_181(self):
        self.assertEqual(rotate(100, 0, 1), (70, 70))
        self.assertEqual(rotate(-100, 0, 1), (-71, -71))
        self.assertEqual(rotate(-5, 3, 1), (-6, -2))
        self.assertEqual(rotate(3, 5, 3), (-6, -2))

    def test_quarter_turns(self):
        self.assertEqual([rotate(3, 5, phase) for phase in (0, 2, 4, 6)], [(3, 5), (-5, 3), (-3, -5), (5, -3)])
        self.assertEqual(rotate(-4096, -4096, 4), (4096, 4096))

    def test_stream_packing(self):
        streams = [(-2048, 2047), (1, -1), (0, 5), (-7, 0)]
        self.assertEqual(split_streams(join_streams(streams)), streams)

    def test_energy_width(self):
        self.assertEqual(block_energy(1000, 1000), 30)
        self.assertLess(block_energy(-(1 << 19), -(1 << 19)), 1 << 24)


class SelectorTest(unittest.TestCase):

    def test_saturation(self):
        self.assertEqual(saturating_add(ENERGY_MAX - 10, 100), ENERGY_MAX)
        self.assertEqual(saturating_add(ENERGY_MAX, 0), ENERGY_MAX)
        self.assertEqual(saturating_add(5, 6), 11)

    def test_ordering_ties(self):
        energies = {(9, 3): 100, (1, 5): 100, (1, 2): 100, (4, 0): 200, (7, 7): 50, (2, 1): 100}
        self.assertEqual(select_pairs(energies, 50), [(200, 4, 0), (100, 1, 2), (100, 1, 5), (100, 2, 1)])
        self.assertEqual(select_pairs(energies, 100), [(200, 4, 0)])
        self.assertEqual(select_pairs(energies, 200), [])


class ControlTest(unittest.TestCase):

    def test_steer_hold_at_the_result(self):
        model = configured_model(delay=0, window_length=1000)
        model.write(ADDRESS_CTRL, 3)

        # Hold an occasion with a pair, then release and steer the next
        for start, hold in ((0, 1), (400, 0)):
            step_to(model, start, strobe=1)
            step_to(model, start + 1, valid=1, last=1, data=ONE_RE)
            step_to(model, start + 300)
            occasion = model.occasions[-1]
            self.assertEqual(len(occasion.pairs), 1)
            self.assertEqual(occasion.held, bool(hold))
            self.assertEqual(occasion.expected_word() >> 247 & 1, hold)
            self.assertEqual(model.read(ADDRESS_RESULT_INFO)[0] & 7, 1)
            self.assertEqual(model.read(ADDRESS_RESULT_PAIR)[0], occasion.pairs[0][1] | occasion.pairs[0][2] << 8)
            self.assertEqual(model.read(ADDRESS_INT_STATUS)[0] & 1, 1)
            model.write(ADDRESS_INT_STATUS, 0xF)
            model.write(ADDRESS_CTRL, 1)
        self.assertEqual(model.read(ADDRESS_CTRL)[0], 1)

    def test_steer_hold_keeps_enable(self):
        model = configured_model(delay=0)
        model.write(ADDRESS_CTRL, 2)
        step_to(model, 10, strobe=1)
        step_to(model, 20)
        self.assertEqual(model.occasions, [])
        model.write(ADDRESS_CTRL, 3)
        step_to(model, 30, strobe=1)
        step_to(model, 40)
        self.assertEqual(len(model.occasions), 1)

    def test_open_after_delay(self):
        model = configured_model(delay=3)
        step_to(model, 10, strobe=1)
        step_to(model, 13, valid=1, data=ONE_RE)
        self.assertEqual(model.dropped, 1)
        self.assertIsNone(model.occasion)
        step_to(model, 24, valid=1, data=ONE_RE)
        self.assertEqual(model.occasion.open_edge, 14)
        self.assertEqual(model.occasion.tag, 0)
        self.assertEqual(model.occasion.block.window, 1)

    def test_strobe_refused_up_to_open_edge(self):
        model = configured_model(delay=3)
        step_to(model, 10, strobe=1)
        step_to(model, 14, strobe=1)
        self.assertEqual(model.overlaps, 1)
        step_to(model, 15, strobe=1)
        self.assertEqual(model.overlaps, 1)
        self.assertEqual(model.schedule[0], 19)

    def test_reopen_after_closing_edge(self):
        model = configured_model(delay=0)
        step_to(model, 0, strobe=1)
        step_to(model, 1, valid=1, last=1, data=ONE_RE)
        self.assertEqual(model.occasions[0].end_edge, 1)
        step_to(model, 1 + 300, strobe=1)
        step_to(model, 1 + 300 + 20, strobe=1)
        self.assertEqual(len(model.occasions), 2)
        self.assertEqual(model.occasions[1].tag, 1)

    def test_open_refused_at_closing_edge(self):
        model = configured_model(delay=0)
        step_to(model, 0, strobe=1)
        step_to(model, 5, strobe=1)
        step_to(model, 6, valid=1, last=1, data=ONE_RE)
        self.assertEqual(len(model.occasions), 1)
        self.assertEqual(model.overlaps, 1)

    def test_set_busy_refusal_and_ambiguity(self):
        model = configured_model(delay=0)
        step_to(model, 0, strobe=1)
        step_to(model, 1, valid=1, last=1, data=ONE_RE)
        step_to(model, 2, strobe=1)
        step_to(model, 1 + STEPS, valid=1, last=1, data=ONE_RE)
        step_to(model, 2 + STEPS, strobe=1)
        model.edge()
        self.assertEqual(len(model.occasions), 2)
        self.assertEqual(model.overlaps, 1)
        step_to(model, 100, strobe=1)
        with self.assertRaises(AmbiguousCase):
            model.edge()

    def test_commit_taken_at_strobe(self):
        model = configured_model(delay=3)
        step_to(model, 10, strobe=1)
        step_to(model, 14, valid=1, last=1, data=ONE_RE)
        model.write(ADDRESS_OCC_DELAY, 50)
        step_to(model, 300, strobe=1)
        model.write(ADDRESS_COMMIT, 1)
        step_to(model, 304, valid=1, last=1, data=ONE_RE)
        self.assertEqual(model.occasions[1].open_edge, 304)
        self.assertEqual(model.commit_pending, 1)
        step_to(model, 600, strobe=1)
        step_to(model, 651, valid=1, last=1, data=ONE_RE)
        self.assertEqual(model.occasions[2].open_edge, 651)
        self.assertEqual(model.commit_pending, 0)

    def test_block_window_from_first_re(self):
        model = configured_model(delay=0, window_length=20)
        step_to(model, 0, strobe=1)
        for index in range(12):
            step_to(model, 1 + STEPS * index, valid=1, last=int(index == 11), data=ONE_RE)
        self.assertEqual([(block[0], block[1]) for block in model.occasions[0].blocks], [(0, 12)])
        self.assertEqual(list(model.occasions[0].energies), [(0, 0)])

    def test_timeout_closes_the_block(self):
        model = configured_model(delay=0, window_length=0)
        step_to(model, 0, strobe=1)
        step_to(model, 1, valid=1, data=ONE_RE)
        step_to(model, 1 + STEPS, valid=1, sos=1, data=ONE_RE)
        step_to(model, 40)
        occasion = model.occasions[0]
        self.assertTrue(occasion.timeout)
        self.assertEqual(occasion.end_edge, 16)
        self.assertEqual([block[0] for block in occasion.blocks], [0, STEPS])
        self.assertTrue(occasion.bound_only)

    def test_short_blocks_are_bound_only(self):
        model = configured_model(delay=0, window_length=1000)

        # Check the shortest safe block against the drain time
        self.assertGreaterEqual(SHORTEST_SAFE_BLOCK * STEPS, 40)
        self.assertLess((SHORTEST_SAFE_BLOCK - 1) * STEPS, 40)

        # Send blocks of the shortest safe length
        step_to(model, 0, strobe=1)
        length = SHORTEST_SAFE_BLOCK
        for index in range(3 * length):
            sos = int(index % length == 0)
            step_to(model, 1 + STEPS * index, valid=1, sos=sos, last=int(index == 3 * length - 1), data=ONE_RE)
        self.assertEqual([block[1] for block in model.occasions[0].blocks], [length] * 3)
        self.assertFalse(model.occasions[0].bound_only)

        # Send blocks one RE shorter
        step_to(model, 400, strobe=1)
        length = SHORTEST_SAFE_BLOCK - 1
        for index in range(3 * length):
            sos = int(index % length == 0)
            step_to(model, 401 + STEPS * index, valid=1, sos=sos, last=int(index == 3 * length - 1), data=ONE_RE)
        self.assertTrue(model.occasions[1].bound_only)

    def test_overrun_sure_within_two_intervals(self):
        model = configured_model(delay=0, window_length=1000, enables=(1 << BEAMS) - 1)

        # Close two-RE blocks after a full block
        step_to(model, 0, strobe=1)
        for index in range(16):
            sos = int(index >= 12 and index % 2 == 0)
            step_to(model, 1 + STEPS * index, valid=1, sos=sos, last=int(index == 15), data=ONE_RE)
        self.assertEqual([block[1] for block in model.occasions[0].blocks], [12, 2, 2])
        self.assertTrue(model.occasions[0].bound_only)
        self.assertTrue(model.occasions[0].sure_overrun)

        # Close three-RE blocks after a full block
        step_to(model, 400, strobe=1)
        for index in range(18):
            sos = int(index >= 12 and index % 3 == 0)
            step_to(model, 401 + STEPS * index, valid=1, sos=sos, last=int(index == 17), data=ONE_RE)
        self.assertEqual([block[1] for block in model.occasions[1].blocks], [12, 3, 3])
        self.assertTrue(model.occasions[1].bound_only)
        self.assertFalse(model.occasions[1].sure_overrun)


class RegisterTest(unittest.TestCase):

    def test_masks_and_errors(self):
        model = Model()
        self.assertEqual(model.write(ADDRESS_WIN_LEN, 0xFFFFFFFF), 0)
        self.assertEqual(model.read(ADDRESS_WIN_LEN)[0], 0xFFFF)
        self.assertEqual(model.write(ADDRESS_CODEBOOK + 4 * 5, 0xFFFFFFFF), 0)
        self.assertEqual(model.read(ADDRESS_CODEBOOK + 4 * 5 + 2)[0], 0xFFF)
        self.assertEqual(model.write(0x04C, 1), 1)
        self.assertEqual(model.read(0x04C), (0, 0xFFFFFFFF, 1))
        self.assertEqual(model.read(ADDRESS_THRESHOLD), (0, 0xFFFFFFFF, 0))

    def test_id_carries_revision_and_lanes(self):
        self.assertEqual(Model().read(ADDRESS_ID), (0x53420200 + LANES, ALL_BITS, 0))

    def test_ctrl_reads_both_bits(self):
        model = Model()
        for value, enable in ((0xFFFFFFFF, 1), (2, 0), (1, 1), (0, 0)):
            model.write(ADDRESS_CTRL, value)
            self.assertEqual(model.read(ADDRESS_CTRL)[0], value & 3)
            self.assertEqual(model.enable, enable)

    def test_counters_clear_on_any_write(self):
        model = configured_model()
        model.edge(valid=1, data=ONE_RE)
        self.assertEqual(model.read(ADDRESS_DROPPED_RE)[0], 1)
        model.write(ADDRESS_DROPPED_RE, 0x1234)
        self.assertEqual(model.read(ADDRESS_DROPPED_RE)[0], 0)
        model.write(ADDRESS_OVERLAP_COUNT, 0)
        self.assertEqual(model.read(ADDRESS_OVERLAP_COUNT)[0], 0)


class CaseCodingTest(unittest.TestCase):

    def test_expected_word_fields(self):
        model = configured_model(delay=0, window_length=1000)
        model.write(ADDRESS_CODEBOOK, 0)
        model.write(0x200, 0x2A)
        model.write(ADDRESS_COMMIT, 1)
        step_to(model, 0, strobe=1)
        for index in range(12):
            step_to(model, 1 + STEPS * index, valid=1, last=int(index == 11), data=ONE_RE)
        occasion = model.occasions[0]
        energy, beam, window = occasion.pairs[0]
        word = occasion.expected_word()
        self.assertEqual(word >> 252, 1)
        self.assertEqual(word >> 248 & 0xF, 0)
        self.assertEqual(word >> 247 & 1, 0)
        self.assertEqual(word >> 240 & 7, 1)
        self.assertEqual(word >> 192 & 0x3F, 0x2A)
        self.assertEqual((word >> 36 & 0x3F, word >> 32 & 0xF, word & 0xFFFFFFFF), (beam, window, energy))
        self.assertEqual(word >> 48 & ((1 << 144) - 1), 0)

    def test_round_trip(self):
        commands = [
            (OPCODE_IDLE, 1234),
            (OPCODE_CYCLE, 1, 1, 0, 1, ONE_RE),
            (OPCODE_APB_WRITE, 0x104, 0xABC, 0),
            (OPCODE_APB_READ, 0x0FC, 0, 0xFFFFFFFF, 1),
            (OPCODE_DRAIN, 1, 7),
        ]
        for command in commands:
            text = encode_command(command)
            self.assertEqual(len(text), 32)
            self.assertEqual(decode_command(text), command)


class DataSetTest(unittest.TestCase):

    def test_other_data_seeds(self):
        committed = make_cases.CASE_FOLDER
        names = list(make_cases.POWER_CASES) + ["resets_traffic"]
        with tempfile.TemporaryDirectory() as folder:

            # Generate two data sets, which also solves them and checks their expectations
            with contextlib.redirect_stdout(io.StringIO()):
                for data_seed in (2, 3):
                    make_cases.generate(os.path.join(folder, str(data_seed)), data_seed, names)

            # Expect new power cases that name their data seed, and the other cases as committed
            for name in names:
                for suffix in (".cmd.hex", ".exp.hex"):
                    paths = [os.path.join(folder, str(data_seed), name + suffix) for data_seed in (2, 3)]
                    same = [filecmp.cmp(path, os.path.join(committed, name + suffix), shallow=False) for path in paths]
                    if name in make_cases.POWER_CASES:
                        self.assertEqual(same, [False, False], name + suffix)
                        self.assertFalse(filecmp.cmp(paths[0], paths[1], shallow=False), name + suffix)
                        for data_seed, path in zip((2, 3), paths):
                            with open(path) as handle:
                                self.assertIn("--data-seed %d" % data_seed, handle.readline())
                    else:
                        self.assertEqual(same, [True, True], name + suffix)

    def test_worst_beam_data_sets(self):
        # Data seed 5 keeps data set 1's ordered grid: the first contiguous run with the most odd phases, 12 of
        # 16 beams with two, and the stride from beam 1, all 16 with two
        codebook, block, strided = make_cases.worst_beams(5)
        self.assertEqual(codebook, make_cases.grid_codebook())
        self.assertEqual(block, list(range(16)))
        self.assertEqual(strided, list(range(1, 64, 4)))
        self.assertEqual([make_cases.odd_phases(codebook[beam]) for beam in block].count(2), 12)
        self.assertEqual({make_cases.odd_phases(codebook[beam]) for beam in strided}, {2})
        self.assertEqual(make_cases.drawn_load_codebook(5), codebook)

        # Data seed 6 draws an order with both sets all odd, and its load takes that order
        codebook, block, strided = make_cases.worst_beams(6)
        self.assertEqual(sorted(codebook), sorted(make_cases.grid_codebook()))
        self.assertEqual({make_cases.odd_phases(codebook[beam]) for beam in block + strided}, {2})
        self.assertEqual(block, list(range(block[0], block[0] + 16)))
        self.assertEqual(make_cases.drawn_load_codebook(6), codebook)

        # An entry has either no odd phase or two, and the grid holds 48 with two
        counts = [make_cases.odd_phases(entry) for entry in make_cases.grid_codebook()]
        self.assertEqual(sorted(set(counts)), [0, 2])
        self.assertEqual(counts.count(2), 48)


if __name__ == "__main__":
    unittest.main()

#!/usr/bin/env python3
import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pewter_vd_model as model
from pewter_vd_model import Operation, WRITE, READ


def channel_pairs(seed, pairs, taps):
    rng = np.random.default_rng(seed)
    bits = rng.integers(0, 2, 2 * pairs)
    samples = np.convolve(2 * bits - 1, taps)[:2 * pairs]
    pairs_in = [(int(samples[2 * k]), int(samples[2 * k + 1])) for k in range(pairs)]
    truth = [int(bits[2 * k]) | (int(bits[2 * k + 1]) << 1) for k in range(pairs)]
    return pairs_in, truth


def reset_config(step):
    return model.core_config(model.reset_registers(model.NUM_CLASSES))


def row(rst_n, aresetn, valid, data=0):
    return (rst_n << 31) | (aresetn << 30) | (valid << 29) | data


class CompareRules(unittest.TestCase):

    def test_final_compare_at_full_spread(self):
        # stored spread 254 and branch spread 127 give candidates 381 apart
        for base in (0, 100, 300, 511):
            worse = (base + 254) % 512
            self.assertTrue(model.beats10(base, 0, worse, 127))
            self.assertFalse(model.beats10(worse, 127, base, 0))
            self.assertTrue(model.beats9((worse + 127) % 512, base))

    def test_final_compare_ties(self):
        self.assertTrue(model.ties10(5, 10, 10, 5))
        self.assertFalse(model.beats10(5, 10, 10, 5))

    def test_select_ties_to_lower_index(self):
        values = [7, 3, 3, 9]
        winner = model.select(4, lambda i, j: values[i] < values[j], lambda i, j: values[i] == values[j])
        self.assertEqual(winner, 1)

    def test_best_state_ties_to_lower_state(self):
        self.assertEqual(model.best_state([4, 4, 4, 4]), 0)
        self.assertEqual(model.best_state([9, 4, 4, 9]), 1)
        self.assertEqual(model.best_state([510, 2, 1, 1]), 0)


class Decoding(unittest.TestCase):

    def test_noise_free_reset_targets(self):
        samples, truth = channel_pairs(1, 1600, (8, 24, 32, 24, 8))
        _, _, final = model.detect(samples, 8, reset_config)
        self.assertEqual(len(final), 1600 - 8 - 1039)
        self.assertEqual(final, truth[:len(final)])

    def test_noise_free_needs_ten_bit_compare(self):
        samples, truth = channel_pairs(1, 700, (8, 24, 32, 24, 8))
        outputs = model.filter_outputs(samples, model.prelim_detect(samples, reset_config), 8, reset_config,
                                       model.NUM_CLASSES, 690)

        def beats_wrapped(metric_i, branch_i, metric_j, branch_j):
            return model.beats9(metric_i + branch_i, metric_j + branch_j)

        def ties_wrapped(metric_i, branch_i, metric_j, branch_j):
            return model.ties9(metric_i + branch_i, metric_j + branch_j)

        good = model.traceback(model.final_acs(outputs, 8, reset_config, model.NUM_CLASSES))
        self.assertEqual(good, truth[:len(good)])
        try:
            words = model.final_acs(outputs, 8, reset_config, model.NUM_CLASSES, beats_wrapped, ties_wrapped)
        except ValueError:
            return
        self.assertNotEqual(model.traceback(words), good)

    def test_traceback_merges_from_state_zero(self):
        # every state is its own predecessor, so paths never merge
        words = [[state & 3 for state in range(16)]] * (3 * model.PERIOD)
        self.assertEqual(model.traceback(words), [0] * (2 * model.PERIOD))

    def test_early_decisions_matched_target(self):
        samples, truth = channel_pairs(2, 400, (24, 48, 24))
        early, _, _ = model.detect(samples, 8, reset_config)
        self.assertEqual(early, truth[:len(early)])


class CycleLevel(unittest.TestCase):

    def stall_run(self, pairs=400, seed=3):
        rng = np.random.default_rng(seed)
        drive = [row(0, 0, 1)] * 8 + [row(1, 1, 1)] * 2
        while len(drive) < pairs:
            valid = int(rng.random() > 0.125)
            drive.append(row(1, 1, valid, int(rng.integers(0, 1 << 16))))
        return drive

    def test_early_latency_under_stalls(self):
        drive = self.stall_run()
        outputs = model.simulate(drive, [])
        edges = outputs.segments[0]["edges"]
        self.assertGreater(len(outputs.early), 300)
        for t, (cycle, _) in enumerate(outputs.early):
            last = sum(1 for edge in edges if edge < cycle) - 1
            self.assertEqual(last - t + 2, 8)

    def test_full_valid_latency_in_cycles(self):
        drive = [row(0, 0, 1)] * 8 + [row(1, 1, 1)] * 200
        outputs = model.simulate(drive, [])
        first_presented = outputs.segments[0]["edges"][0] - 1
        self.assertEqual(outputs.early[0][0] - first_presented, 8)
        self.assertEqual(outputs.loop[0][0] - first_presented, 10)

    def test_core_reset_drops_late_results(self):
        drive = [row(0, 0, 1)] * 8 + [row(1, 1, 1)] * 100 + [row(0, 1, 1)] * 4 + [row(1, 1, 1)] * 40
        outputs = model.simulate(drive, [])
        reset_edge = 109
        first, second = outputs.segments
        self.assertEqual(first["end"], reset_edge)
        self.assertEqual(second["edges"][0], second["release"] + 2)
        self.assertFalse([cycle for cycle, _ in outputs.early if reset_edge < cycle < second["edges"][6] + 1])
        self.assertEqual(max(cycle for cycle, _ in outputs.early if cycle <= reset_edge), reset_edge)

    def test_read_and_write_at_one_edge(self):
        drive = [row(0, 0, 0)] * 8 + [row(0, 1, 0)] * 60
        operations = [Operation(12, WRITE, 0x04, 0x01020304, 0xF, 0),
                      Operation(12, READ, 0x04, 0, 0, 0),
                      Operation(22, READ, 0x05, 0, 0, 0),
                      Operation(22, WRITE, 0x0C, 0xFFFFFFFF, 0b0010, 0),
                      Operation(32, READ, 0x0C, 0, 0, 0),
                      Operation(42, READ, 0x40, 0, 0, 0)]
        results, _ = model.register_file(drive, operations)
        self.assertEqual(results[1].data, 0x18201808)
        self.assertEqual(results[2].data, 0x01020304)
        self.assertEqual(results[4].data, 0x300)
        self.assertEqual((results[5].response, results[5].data), (model.SLVERR, 0))

    def test_axi_reset_restores_configuration(self):
        drive = [row(0, 0, 0)] * 8 + [row(0, 1, 0)] * 40 + [row(0, 0, 0)] * 8 + [row(0, 1, 0)] * 30
        operations = [Operation(12, WRITE, 0x00, 0x112233, 0xF, 0),
                      Operation(60, READ, 0x00, 0, 0, 0)]
        results, history = model.register_file(drive, operations)
        self.assertEqual(model.registers_at(history, 40)[0], 0x112233)
        self.assertEqual(model.registers_at(history, 48 + 2 + 6)[0], 0x183018)
        self.assertEqual(results[1].data, 0x183018)

    def test_axi_reset_at_transfer_loses_write(self):
        # issued in cycle 12, transfer at edge 18, update due at edge 20
        drive = [row(0, 0, 0)] * 8 + [row(0, 1, 0)] * 8 + [row(0, 0, 0)] * 8 + [row(0, 1, 0)] * 30
        operations = [Operation(12, WRITE, 0x00, 0x112233, 0xF, 0),
                      Operation(38, READ, 0x00, 0, 0, 0)]
        results, history = model.register_file(drive, operations)
        self.assertEqual(model.aclk_resets(drive)[1][0], 18)
        self.assertTrue(results[0].cut)
        self.assertEqual([registers[0] for _, registers in history], [0x183018] * len(history))
        self.assertEqual(results[1].data, 0x183018)


if __name__ == "__main__":
    unittest.main()

"""Known-answer checks of the reference model (python3 -m unittest in model/)."""

import math
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cpr_model as model  # noqa: E402
import pbuf_cycle  # noqa: E402


def dc_only(size, value):
    block = [[0] * size for _ in range(size)]
    block[0][0] = value
    return block


class MaskBlend(unittest.TestCase):
    def test_small_difference(self):
        # |3000 - 1000| = 2000, Round2(2000, 6) = 31, 31 / 16 = 1, so m = 39
        self.assertEqual(model.mask_weight(3000, 1000, 0), 39)
        self.assertEqual(model.mask_weight(3000, 1000, 1), 25)
        # Round2(39 * 3000 + 25 * 1000, 10) = Round2(142000, 10) = 139
        self.assertEqual(model.blend(3000, 1000, 39), 139)
        self.assertEqual(model.blend(3000, 1000, 25), 111)

    def test_saturation(self):
        self.assertEqual(model.mask_weight(32767, -32768, 0), 64)
        self.assertEqual(model.mask_weight(-32768, 32767, 1), 0)
        self.assertEqual(model.mask_weight(500, 500, 0), 38)
        self.assertEqual(model.blend(32767, -32768, 64), 1023)
        self.assertEqual(model.blend(-100, -100, 38), 0)

    def test_rounding_boundary(self):
        # 1024 - 32 = 992 rounds to 15.5 -> 16 after Round2 by 6, giving 38 + 1
        self.assertEqual(model.mask_weight(992, 0, 0), 39)
        self.assertEqual(model.mask_weight(991, 0, 0), 38)


class Dequant(unittest.TestCase):
    def test_plain(self):
        self.assertEqual(model.dequant(3, 100), 300)
        self.assertEqual(model.dequant(-3, 100), -300)
        self.assertEqual(model.dequant(5, 0), 0)

    def test_24_bit_mask(self):
        # 16384 * 1024 = 2^24, so the low 24 bits are zero
        self.assertEqual(model.dequant(16384, 1024), 0)
        self.assertEqual(model.dequant(-16385, 1024), -1024)
        self.assertEqual(model.dequant(4097, 4096), 4096)

    def test_clamp(self):
        self.assertEqual(model.dequant(32767, 8191), 131071)
        self.assertEqual(model.dequant(-32768, 8191), -131072)
        self.assertEqual(model.dequant(200, 1000), 131071)


class Transforms(unittest.TestCase):
    def test_dct4_dc_only(self):
        # rows: Round2(1000 * 2896, 12) = 707, columns: Round2(707 * 2896, 12) = 500, Round2(500, 4) = 31
        residual = model.inverse_transform_2d(dc_only(4, 1000), 4, 0)
        self.assertEqual(residual, [[31] * 4 for _ in range(4)])

    def test_dct8_dc_only(self):
        # 707, Round2(707, 1) = 354, Round2(354 * 2896, 12) = 250, Round2(250, 4) = 16
        residual = model.inverse_transform_2d(dc_only(8, 1000), 8, 0)
        self.assertEqual(residual, [[16] * 8 for _ in range(8)])

    def test_adst4_impulse(self):
        self.assertEqual(model.inverse_transform_1d([4096, 0, 0, 0], model.ADST, 18), [1321, 2482, 3344, 3803])

    def test_adst8_basis(self):
        # every impulse response within 2 of 4096 * sin(pi * (2n + 1) * (2k + 1) / 32)
        for k in range(8):
            impulse = [0] * 8
            impulse[k] = 4096
            output = model.inverse_transform_1d(impulse, model.ADST, 18)
            ideal = [4096 * math.sin(math.pi * (2 * n + 1) * (2 * k + 1) / 32) for n in range(8)]
            for got, want in zip(output, ideal):
                self.assertLessEqual(abs(got - want), 2, (k, output))

    def test_dct_basis(self):
        for size in (4, 8):
            for k in range(size):
                impulse = [0] * size
                impulse[k] = 4096
                output = model.inverse_transform_1d(impulse, model.DCT, 18)
                scale = math.sqrt(0.5) if k == 0 else 1.0
                ideal = [4096 * scale * math.cos(math.pi * (2 * n + 1) * k / (2 * size)) for n in range(size)]
                for got, want in zip(output, ideal):
                    self.assertLessEqual(abs(got - want), 2, (size, k, output))

    def test_dct8_impulse(self):
        output = model.inverse_transform_1d([4096, 0, 0, 0, 0, 0, 0, 0], model.DCT, 18)
        self.assertEqual(output, [2896] * 8)

    def test_type_bits(self):
        # row ADST, column DCT: a DC-only block varies along x only
        residual = model.inverse_transform_2d(dc_only(4, 4000), 4, 1)
        self.assertTrue(all(residual[i] == residual[0] for i in range(4)))
        self.assertNotEqual(residual[0][0], residual[0][3])

    def test_column_clamp(self):
        # rows: Round2(131071 * 2896, 12) = 92671, Round2(92671, 1) = 46336, clamped to 32767;
        # columns: Round2(32767 * 2896, 12) = 23167, Round2(23167, 4) = 1448 (2048 without the clamp)
        residual = model.inverse_transform_2d(dc_only(8, 131071), 8, 0)
        self.assertEqual(residual, [[1448] * 8 for _ in range(8)])

    def test_hadamard_saturates_row_pass(self):
        # permuted to [x0, x2, x1, x3]; B(0, 1, 32) gives Round2(262142 * 2896, 12) = 185343,
        # then H(0, 3) and its difference saturate to 131071 at 18 bits
        self.assertEqual(model.inverse_transform_1d([131071, 0, 131071, 0], model.DCT, 18), [131071, 0, 0, 131071])

    def test_hadamard_saturates_dct8(self):
        # H(7, 6) sees 128543 and -108992, so its difference 237535 saturates to 131071
        output = model.inverse_transform_1d([0, 131071, 0, -131072, 0, 0, 0, 0], model.DCT, 18)
        self.assertEqual(output, [19551, 59254, 126088, 98400, -98400, -126088, -59254, -19551])
        block = [[0, 131071, 0, -131072, 0, 0, 0, 0]] + [[0] * 8 for _ in range(7)]
        residual = model.inverse_transform_2d(block, 8, 0)
        self.assertEqual(residual[0], [432, 1309, 1448, 1448, -1448, -1448, -1309, -432])

    def test_hadamard_saturates_column_pass(self):
        # rows 0 and 2 become 32767 after the row pass; each column [32767, 0, 32767, 0] reaches
        # 46335 before H(0, 3) saturates it to 32767 at 16 bits, and Round2(32767, 4) = 2048 (2896 unsaturated)
        block = [[131071, 0, 0, 0], [0] * 4, [131071, 0, 0, 0], [0] * 4]
        residual = model.inverse_transform_2d(block, 4, 0)
        self.assertEqual(residual, [[2048] * 4, [0] * 4, [0] * 4, [2048] * 4])


class Geometry(unittest.TestCase):
    def test_quad_order_16x8(self):
        quads = model.quad_order(16, 8, 8)
        self.assertEqual(quads[:4], [(0, 0), (4, 0), (0, 1), (4, 1)])
        self.assertEqual(quads[16], (8, 0))

    def test_neighbor_order_16x16(self):
        order = model.neighbor_order(16, 16, 8)
        names = [("R" if is_row else "C") + str(beat) for _quad, is_row, beat in order]
        self.assertEqual(names, ["C0", "C1", "R0", "R1", "C2", "R2", "C3", "R3"])

    def test_neighbor_order_4x4_transforms(self):
        order = model.neighbor_order(8, 8, 4)
        names = [("R" if is_row else "C") + str(beat) for _quad, is_row, beat in order]
        self.assertEqual(names, ["C0", "R0", "C1", "R1"])


class Packets(unittest.TestCase):
    def beats(self, table, header):
        stream = [(0, 1)] + [(0, word) for word in model.config_beats(table)]
        stream.append((0, header))
        stream += [(0, 0)] * 16
        return stream

    def test_config_and_header(self):
        table = [(10 + s, 8000 + s) for s in range(8)]
        blocks = model.parse(self.beats(table, model.block_header(0, 0, 1, 1, 6)))
        self.assertEqual(len(blocks), 1)
        block = blocks[0]
        self.assertEqual((block.width, block.height, block.tx_size, block.polarity), (8, 8, 8, 1))
        self.assertEqual((block.dc, block.ac), (16, 8006))

    def test_reset_clears_table(self):
        parser = model.Parser()
        for _last, data in self.beats([(5, 7)] * 8, model.block_header(0, 0, 0, 0, 2)):
            parser.beat(data)
        self.assertEqual(parser.blocks[0].ac, 7)
        parser.reset()
        self.assertEqual(parser.table, [(0, 0)] * 8)

    def test_pair_taken_at_header(self):
        stream = [(0, 1)] + [(0, w) for w in model.config_beats([(1, 2)] * 8)]
        stream.append((0, model.block_header(0, 0, 0, 0, 0)))
        stream += [(0, 0)] * 16
        stream += [(0, 1)] + [(0, w) for w in model.config_beats([(3, 4)] * 8)]
        stream.append((0, model.block_header(0, 0, 0, 0, 0)))
        stream += [(0, 0)] * 16
        blocks = model.parse(stream)
        self.assertEqual([(b.dc, b.ac) for b in blocks], [(1, 2), (3, 4)])


class Streams(unittest.TestCase):
    def test_zero_levels_give_blended_prediction(self):
        stream = [(0, model.block_header(0, 0, 1, 0, 0))]
        samples = [(0, model.pack([3000, 1000, 500, 16000, 0, 0, 0, 0], 16))] + [(0, 0)] * 7
        samples += [(0, model.pack([1000, 1000, 500, -16000, 0, 0, 0, 0], 16))] + [(0, 0)] * 7
        stream += samples
        source = [model.pack([100, 0, 1023, 7], 10)] + [0] * 15
        levels = [(1, int(k == 15), 0, 0) for k in range(16)]
        outputs = model.run(stream, source, levels)
        first = model.unpack(outputs["rec"][0][1], 10, 4, False)
        self.assertEqual(first, [139, 63, 31, 1000])
        residual = model.unpack(outputs["res"][0][1], 11, 4, True)
        self.assertEqual(residual, [100 - 139, 0 - 63, 1023 - 31, 7 - 1000])
        self.assertEqual([last for last, _data in outputs["rec"]].count(1), 1)
        self.assertEqual(len(outputs["nbr"]), 4)


class PredictionBuffer(unittest.TestCase):
    def test_full_rate_at_384(self):
        interval, simulation = pbuf_cycle.block64_interval(384)
        self.assertEqual(interval, 1025)
        self.assertLessEqual(simulation.pool.most_in_use, 128)

    def test_withhold_needs_the_whole_pool(self):
        # a 64x64 block holds all 128 segments while its levels are withheld
        sizes = [(8, 8, 8)] * 5 + [(64, 64, 8)] * 2
        self.assertTrue(pbuf_cycle.Simulation(sizes, 384, withhold=True).run())
        self.assertFalse(pbuf_cycle.Simulation(sizes, 384, withhold=True, segments=120).run())


if __name__ == "__main__":
    unittest.main()

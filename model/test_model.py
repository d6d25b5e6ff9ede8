import random
import unittest
from fractions import Fraction

import cdu_model as model

CELL = model.CELL


def random_lane_particle(rng, extreme=False):
    i_old, f_old, i_new, f_new = [], [], [], []
    for _ in range(3):
        first = rng.randrange(7)
        second = min(6, max(0, first + rng.choice((-1, 0, 1))))
        i_old.append(first)
        i_new.append(second)
        if extreme:
            f_old.append(rng.choice((0, 1, 511, 512, 1022, 1023)))
            f_new.append(rng.choice((0, 1, 511, 512, 1022, 1023)))
        else:
            f_old.append(rng.randrange(1024))
            f_new.append(rng.randrange(1024))
    q = rng.choice((-32768, -32767, 32767)) if extreme else rng.randrange(-32768, 32768)
    return model.LaneParticle(tuple(i_old), tuple(f_old), tuple(i_new), tuple(f_new), q)


def random_step(rng):
    """A global particle whose step is shorter than one cell on every axis."""
    while True:
        old, new = [], []
        for _ in range(3):
            start = rng.randrange(1 << 24)
            end = start + rng.randrange(-(CELL - 1), CELL)
            old.append(start)
            new.append(end)
        if all(0 <= value < 1 << 24 for value in new):
            return model.pack_particle(old, new, rng.randrange(-32768, 32768))


class HandWorked(unittest.TestCase):
    # Tile (3, 3, 3) covers cells 18 to 23 on each axis, q = 1000.
    #
    #   x: 19.75 -> 20.0   mid 19.875, tile 19*683 >> 12 = 3
    #      w_old = 323584 + 8192 - 294912 = 36864 (v 2.25): i 2, f 256
    #      w_new = 40960 (v 2.5): i 2, f 512
    #   y: 20.5 -> 20.5    w = 49152 (v 3.0): i 3, f 0
    #   z: 22.25 -> 22.625 w_old = 77824 (v 4.75): i 4, f 768
    #      w_new = 83968 (v 5.125): i 5, f 128
    #
    # Window bases (2, 3, 4).
    #   S0x = (768, 256, 0)   S1x = (512, 512, 0)   Dx = (-256, 256, 0)
    #   S0y = S1y = (1024, 0, 0)                    Dy = (0, 0, 0)
    #   S0z = (256, 768, 0)   S1z = (0, 896, 128)   Dz = (-256, 128, 128)
    #   Ex = (-1000 * -256, -1000 * 0) = (256000, 0)
    #   Ez = (256000, -1000 * (-256 + 128)) = (256000, 128000)
    #   Gx[0] = (256000 * 2796203 + 2^23) >>> 24 = 42667, Gz[1] = 21333
    #
    # Jx uses y and z. Only m = 0 is nonzero since S0y = S1y = (1024, 0, 0):
    #   Tx[0][n] = 1024 * (2 S1z[n] + S0z[n]) + 1024 * (S1z[n] + 2 S0z[n])
    #            = 3072 * (S1z[n] + S0z[n]) = (786432, 5111808, 393216)
    #   Hx[0][n] = (T + 64) >> 7 = (6144, 39936, 3072)
    #
    # Jx at k = 0, m = 0, n = 1, point (2, 3, 5):
    #   (42667 * 39936 + 2^14) >>> 15 = 1703965696 >>> 15 = 52000
    #   exact: 256000 * 5111808 / (6 * 2^22) = 52000
    #
    # Divergence at (2, 3, 4): Jx 8000 + Jz 40000 = 48000, and
    #   -q (P1 - P0) / 2^22 = -1000 * (0 - 768 * 1024 * 256) / 2^22 = 48000.

    def setUp(self):
        old = (323584, 335872, 364544)
        new = (327680, 335872, 370688)
        self.p_data = model.pack_particle(old, new, 1000)

    def test_conversion(self):
        conversion = model.convert(self.p_data)
        self.assertEqual(conversion.tile, (3, 3, 3))
        self.assertEqual(conversion.w_old, (36864, 49152, 77824))
        self.assertEqual(conversion.w_new, (40960, 49152, 83968))
        self.assertTrue(conversion.accepted)
        particle = conversion.lane_particle()
        self.assertEqual(particle, model.LaneParticle((2, 3, 4), (256, 0, 768), (2, 3, 5), (512, 0, 128), 1000))

    def test_deposit(self):
        dep = model.deposit(model.convert(self.p_data).lane_particle())
        self.assertEqual(dep.base, (2, 3, 4))
        self.assertEqual(dep.s_old, ((768, 256, 0), (1024, 0, 0), (256, 768, 0)))
        self.assertEqual(dep.s_new, ((512, 512, 0), (1024, 0, 0), (0, 896, 128)))
        self.assertEqual(dep.d, ((-256, 256, 0), (0, 0, 0), (-256, 128, 128)))
        self.assertEqual(dep.e, ((256000, 0), (0, 0), (256000, 128000)))
        self.assertEqual(dep.g, ((42667, 0, 0), (0, 0, 0), (42667, 21333, 0)))
        self.assertEqual(dep.t[0][0], (786432, 5111808, 393216))
        self.assertEqual(dep.h[0][0], (6144, 39936, 3072))
        nonzero = {(c, x, y, z): j for c, x, y, z, j in dep.increments if j}
        self.assertEqual(nonzero, {
            (0, 2, 3, 4): 8000, (0, 2, 3, 5): 52000, (0, 2, 3, 6): 4000,
            (2, 2, 3, 4): 40000, (2, 3, 3, 4): 24000, (2, 2, 3, 5): 20000, (2, 3, 3, 5): 12000,
        })
        self.assertEqual(len(dep.increments), 81)
        self.assertEqual(model.check_conservation(dep), 0)


class Words(unittest.TestCase):
    def test_round_trips(self):
        rng = random.Random(11)
        for _ in range(500):
            particle = random_lane_particle(rng)
            word = model.pack_lane_word(particle)
            self.assertLess(word, 1 << model.LANE_WORD_BITS)
            self.assertEqual(word & 1, 0)
            self.assertEqual(model.unpack_lane_word(word), particle)
            old = [rng.randrange(1 << 24) for _ in range(3)]
            new = [rng.randrange(1 << 24) for _ in range(3)]
            p_data = model.pack_particle(old, new, particle.q)
            self.assertEqual(model.unpack_particle(p_data), (tuple(old), tuple(new), particle.q))
        self.assertIsNone(model.unpack_lane_word(model.FLUSH_WORD))
        with self.assertRaises(ValueError):
            model.unpack_lane_word(model.FLUSH_WORD | 1 << 40)

    def test_beat_fields(self):
        beat = model.pack_beat(2, 7, 6, 4, (1, 2, 3, 0xFFFFFFFF), lane=5, lane_last=True, flush_last=True)
        fields = model.unpack_beat(beat)
        self.assertEqual(fields, {"sums": (1, 2, 3, 0xFFFFFFFF), "component": 2, "z": 7, "y0": 4,
                                  "x0": 6, "lane": 5, "lane_last": 1, "flush_last": 1})
        self.assertEqual(model.lane_beat(beat) >> 137, 1)
        self.assertEqual(model.lane_beat(beat) & ((1 << 137) - 1), beat & ((1 << 137) - 1))
        self.assertLess(beat, 1 << 142)


class Acceptance(unittest.TestCase):
    def test_tile_rule(self):
        for cell in range(1024):
            self.assertEqual(model.tile_of_cell(cell), cell // 6)

    def test_short_steps_accepted(self):
        rng = random.Random(12)
        for _ in range(3000):
            p_data = random_step(rng)
            conversion = model.convert(p_data)
            self.assertTrue(conversion.accepted)
            old, new, _ = model.unpack_particle(p_data)
            for axis in range(3):
                mid = Fraction(old[axis] + new[axis], 2 * CELL)
                self.assertEqual(conversion.tile[axis], int(mid) // 6)
            model.deposit(conversion.lane_particle())

    def test_face_crossing(self):
        # 5.9 -> 6.6 in tile 4 goes to tile 5 as -0.1 -> 0.6
        origin = 4 * 6 * CELL
        old = [origin + round(5.9 * CELL)] * 3
        new = [origin + round(6.6 * CELL)] * 3
        conversion = model.convert(model.pack_particle(old, new, 1))
        self.assertEqual(conversion.tile, (5, 5, 5))
        particle = conversion.lane_particle()
        self.assertEqual(particle.i_old, (0, 0, 0))
        self.assertEqual(particle.i_new, (1, 1, 1))

    def test_window_failures(self):
        origin = 10 * 6 * CELL
        # indices two apart
        old = [origin + 2 * CELL, origin + CELL, origin + CELL]
        new = [origin + 4 * CELL, origin + CELL, origin + CELL]
        self.assertFalse(model.convert(model.pack_particle(old, new, 1)).accepted)
        # end below -0.5 with the midpoint inside the tile
        old = [origin - CELL // 2 - 1, origin + CELL, origin + CELL]
        new = [origin + CELL // 2 + 2, origin + CELL, origin + CELL]
        self.assertFalse(model.convert(model.pack_particle(old, new, 1)).accepted)
        # a step of 1.9 cells whose indices differ by one is accepted
        old = [origin + 2 * CELL - CELL // 2, origin + CELL, origin + CELL]
        new = [origin + 3 * CELL + CELL * 4 // 10, origin + CELL, origin + CELL]
        self.assertTrue(model.convert(model.pack_particle(old, new, 1)).accepted)


class Conservation(unittest.TestCase):
    def test_random_particles(self):
        rng = random.Random(13)
        largest = Fraction(0)
        for count in range(3000):
            particle = random_lane_particle(rng, extreme=count % 4 == 3)
            dep = model.deposit(particle)
            largest = max(largest, model.check_conservation(dep))
            for component, x, y, z, j in dep.increments:
                self.assertTrue(-(1 << 24) <= j < 1 << 24)
                self.assertTrue(0 <= x < 8 and 0 <= y < 8 and 0 <= z < 8)
            for component in range(3):
                self.assertEqual(dep.g[component][2], 0)
                for k in range(3):
                    self.assertTrue(-2048 <= dep.d[component][k] < 2048)
                for k in range(2):
                    self.assertTrue(-(1 << 26) <= dep.e[component][k] < 1 << 26)
                    self.assertTrue(-(1 << 23) <= dep.g[component][k] < 1 << 23)
                for row_t, row_h in zip(dep.t[component], dep.h[component]):
                    self.assertTrue(all(0 <= value <= 6 << 20 for value in row_t))
                    self.assertTrue(all(0 <= value <= 49152 for value in row_h))
        self.assertLessEqual(largest, model.GLOBAL_BOUND)
        print(f"\nlargest conservation residual over 3000 particles: {float(largest):.2f} LSB "
              f"(bound {float(model.GLOBAL_BOUND)})")

    def test_rounding_error_caught(self):
        dep = model.deposit(model.LaneParticle((2, 3, 4), (100, 200, 300), (3, 3, 4), (900, 250, 1000), -32768))
        model.check_conservation(dep)
        component, x, y, z, j = dep.increments[4]
        dep.increments[4] = (component, x, y, z, j + int(model.GLOBAL_BOUND) + 1)
        with self.assertRaises(model.ConservationError):
            model.check_conservation(dep)

    def test_exact_identity_caught(self):
        dep = model.deposit(model.LaneParticle((2, 3, 4), (100, 200, 300), (3, 3, 4), (900, 250, 1000), 5000))
        dep.e = ((dep.e[0][0] + 1, dep.e[0][1]),) + dep.e[1:]
        with self.assertRaises(model.ConservationError):
            model.check_conservation(dep)

    def test_third_plane_is_written_as_zero(self):
        dep = model.deposit(model.LaneParticle((6, 6, 6), (1023, 1, 5), (5, 6, 6), (0, 1023, 5), -32768))
        third = [j for (c, k, m, n, *_), (*_, j) in zip(model.window_points(dep.base), dep.increments) if k == 2]
        self.assertEqual(len(third), 27)
        self.assertEqual(set(third), {0})


class TileState(unittest.TestCase):
    def test_order_independence(self):
        rng = random.Random(14)
        deposits = [model.deposit(random_lane_particle(rng)) for _ in range(300)]
        increments = [item for dep in deposits for item in dep.increments]
        first, second = model.TileState(), model.TileState()
        for order, state in ((rng.sample(increments, len(increments)), first),
                             (rng.sample(increments, len(increments)), second)):
            for component, x, y, z, j in order:
                state.add(component, x, y, z, j)
        self.assertEqual(first, second)
        self.assertEqual(first.flush(), second.flush())

    def test_wrap(self):
        state = model.TileState()
        state.add(1, 7, 0, 7, 0x7FFFFFFF)
        state.add(1, 7, 0, 7, 1)
        self.assertEqual(state.read(1, 7, 0, 7), 0x80000000)
        state.add(1, 7, 0, 7, -0x80000001)
        self.assertEqual(state.read(1, 7, 0, 7), 0xFFFFFFFF)
        self.assertEqual(state.read(1, 7, 3, 7), 0)

    def test_flush_order_and_clear(self):
        state = model.TileState()
        for component in range(3):
            for x in range(8):
                for y in range(8):
                    for z in range(8):
                        state.add(component, x, y, z, component << 12 | x << 8 | y << 4 | z)
        beats = state.flush()
        self.assertEqual(len(beats), 384)
        self.assertTrue(state.is_clear())
        self.assertEqual(beats[0], (0, 0, 0, 0, (0x000, 0x100, 0x010, 0x110)))
        self.assertEqual(beats[1][:4], (0, 0, 0, 2))
        self.assertEqual(beats[4][:4], (0, 0, 2, 0))
        self.assertEqual(beats[16][:4], (0, 1, 0, 0))
        self.assertEqual(beats[-1], (2, 7, 6, 6, (0x2667, 0x2767, 0x2677, 0x2777)))


class Subsystem(unittest.TestCase):
    def particle_in(self, tile, local, q=100):
        origin = [t * 6 * CELL for t in tile]
        old = [o + round(u * CELL) for o, u in zip(origin, local)]
        return model.pack_particle(old, old, q)

    def test_routing(self):
        top = model.Subsystem()
        top.write_tile(1, model.pack_tile_register((4, 5, 6), valid=False))
        top.write_tile(3, model.pack_tile_register((4, 5, 6)))
        top.write_tile(6, model.pack_tile_register((4, 5, 6)))
        top.write_tile(7, model.pack_tile_register((1, 1, 1)))
        self.assertEqual(top.particle(self.particle_in((4, 5, 6), (1.5, 2.5, 3.5))), 3)
        self.assertEqual(top.particle(self.particle_in((1, 1, 1), (0.0, 0.0, 5.99))), 7)
        self.assertIsNone(top.particle(self.particle_in((2, 2, 2), (1.0, 1.0, 1.0))))
        self.assertEqual((top.dropped, top.deposited), (1, 2))

        beats = top.flush(0x88)
        self.assertEqual(len(beats), 768)
        lanes = [model.unpack_beat(beat)["lane"] for beat in beats]
        self.assertEqual(lanes, [3] * 384 + [7] * 384)
        lane_last = [index for index, beat in enumerate(beats) if model.unpack_beat(beat)["lane_last"]]
        flush_last = [index for index, beat in enumerate(beats) if model.unpack_beat(beat)["flush_last"]]
        self.assertEqual((lane_last, flush_last), ([383, 767], [767]))
        self.assertTrue(all(lane.state.is_clear() for lane in top.lanes))
        self.assertEqual(top.flush(0), [])

    def test_lane_matches_top(self):
        rng = random.Random(15)
        top = model.Subsystem()
        lane = model.Lane()
        top.write_tile(2, model.pack_tile_register((9, 9, 9)))
        for _ in range(50):
            local = [rng.uniform(0.0, 5.99) for _ in range(3)]
            p_data = self.particle_in((9, 9, 9), local, rng.randrange(-32768, 32768))
            self.assertEqual(top.particle(p_data), 2)
            lane.receive(model.pack_lane_word(model.convert(p_data).lane_particle()))
        top_beats = top.flush(0x04)
        lane_beats = lane.receive(model.FLUSH_WORD)
        self.assertEqual([model.lane_beat(beat) for beat in top_beats], lane_beats)


if __name__ == "__main__":
    unittest.main()

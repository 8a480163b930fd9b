import pathlib
import unittest

import tex_ref as ref

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def read_cases(path):
    words = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    count = words[0]
    assert len(words) == 1 + 3 * count
    for n in range(count):
        request, setup, expected = words[1 + 3 * n:4 + 3 * n]
        seed = setup >> 64
        desc = ref.Descriptor.from_registers(setup & ref.MASK32, (setup >> 32) & ref.MASK32)
        yield ref.Request.unpack(request), desc, seed, expected


class LerpTest(unittest.TestCase):

    def test_rounding(self):
        self.assertEqual(ref.lerp_channel(0, 255, 128), 128)
        self.assertEqual(ref.lerp_channel(0, 255, 255), 254)
        self.assertEqual(ref.lerp_channel(255, 0, 255), 1)
        self.assertEqual(ref.lerp_channel(37, 200, 0), 37)
        self.assertEqual(ref.lerp_channel(1, 2, 128), 2)

    def test_channels_apart(self):
        self.assertEqual(ref.lerp(0x00FF00FF, 0xFF00FF00, 128), 0x80808080)


class AddressTest(unittest.TestCase):

    def test_wrap(self):
        self.assertEqual(ref.wrap(-1, 4, ref.REPEAT), 15)
        self.assertEqual(ref.wrap(-1, 4, ref.CLAMP), 0)
        self.assertEqual(ref.wrap(16, 4, ref.CLAMP), 15)
        self.assertEqual(ref.wrap(16, 4, ref.REPEAT), 0)
        self.assertEqual(ref.wrap(4095, 0, ref.REPEAT), 0)

    def test_footprint(self):
        self.assertEqual(ref.footprint(ref.fixed(0.25), ref.fixed(0.25), True), (-1, -1, 192, 192))
        self.assertEqual(ref.footprint(ref.fixed(3.99), ref.fixed(0.0), False), (3, 0, 0, 0))

    def test_mip_chain(self):
        desc = ref.Descriptor(0, 0, 0, 10, 10)
        self.assertEqual(ref.level_geometry(desc, 1).base, 16384)
        self.assertEqual(ref.level_geometry(desc, 2).base, 20480)
        self.assertEqual(ref.level_geometry(desc, 10).base, 21847)
        self.assertEqual(ref.level_geometry(desc, 15).base, 21847)

    def test_narrow_level(self):
        desc = ref.Descriptor(100, 0, 0, 5, 1)
        geometry = ref.level_geometry(desc, 2)
        self.assertEqual((geometry.width_log2, geometry.height_log2, geometry.row_tiles_log2), (3, 0, 0))
        self.assertEqual(geometry.base, 100 + 4 + 2)

    def test_request_fields(self):
        request = ref.Request(pixels=[(1, 2), (3, 4), (5, 6), (7, 8)], slot=5, level=9,
                              lod_frac=0xA5, filter=2, tag=0x3C)
        word = request.pack()
        self.assertEqual((word >> 40) & 0xFFFFF, 3)
        self.assertEqual((word >> 60) & 0xFFFFF, 4)
        self.assertEqual((word >> 160) & 7, 5)
        self.assertEqual((word >> 177) & 0xFF, 0x3C)
        self.assertEqual(ref.Request.unpack(word), request)

    def test_fill_beat(self):
        memory = ref.Memory(0)
        beat = memory.fill_beat(0x12, 3)
        self.assertEqual(beat & ref.MASK32, 0xFF128080)
        self.assertEqual((beat >> (32 * 15)) & ref.MASK32, 0xFF12E0E0)


class HandCheckedTest(unittest.TestCase):
    # seed 0 texel at (x, y) of tile t is R 32x, G 32y, B low byte of t, A 255

    def test_trilinear_texel_centre(self):
        # level 0 texel (4, 4) is (128, 128, 0); level 1 at (2.25, 2.25) lerps R 32 to 64 by 192 to 56
        desc = ref.Descriptor(0x100, 0, 0, 4, 4)
        request = ref.Request(pixels=[(ref.fixed(4.5), ref.fixed(4.5))] * 4, filter=ref.FILTER_TRILINEAR,
                              lod_frac=0x40)
        self.assertEqual(ref.sample(ref.Memory(0), desc, request)[0], 0xFF016E6E)

    def test_repeat_seam_64(self):
        desc = ref.Descriptor(0, 0, 0, 6, 6)
        request = ref.Request(pixels=[(ref.fixed(63.3), ref.fixed(10.5)), (ref.fixed(63.8), ref.fixed(10.5))] * 2,
                              filter=ref.FILTER_BILINEAR)
        colors = ref.sample(ref.Memory(0), desc, request)
        self.assertEqual(colors[0], 0xFF0F40DA)
        self.assertEqual(colors[1], 0xFF0D409D)

    def test_point_ignores_fraction(self):
        desc = ref.Descriptor(0x40, 1, 1, 3, 3)
        request = ref.Request(pixels=[(ref.fixed(7.9), ref.fixed(0.1))] * 4, filter=ref.FILTER_POINT)
        self.assertEqual(ref.sample(ref.Memory(0), desc, request)[0], 0xFF4000E0)


class InvalidateTest(unittest.TestCase):

    def setUp(self):
        self.memory = ref.Memory(0x3C1D_5E77)
        self.cache = ref.Cache(self.memory)
        self.desc = ref.Descriptor(0x200, 0, 0, 4, 4)
        self.request = ref.Request(pixels=[(ref.fixed(2.5), ref.fixed(3.25)), (ref.fixed(3.5), ref.fixed(3.25)),
                                           (ref.fixed(2.5), ref.fixed(4.25)), (ref.fixed(3.5), ref.fixed(4.25))])
        self.old = self.cache.sample_alone(self.desc, self.request)

    def render(self):
        tile = self.desc.base
        self.memory.write_tile(tile, [texel ^ 0x00FF00FF for texel in self.memory.tile(tile)])
        return ref.sample(self.memory, self.desc, self.request)

    def test_old_contents_until_invalidate(self):
        new = self.render()
        self.assertNotEqual(new, self.old)
        self.assertEqual(self.cache.sample_alone(self.desc, self.request), self.old)
        self.assertFalse(ref.write_control(self.cache, ref.CONTROL_INVALIDATE, busy=False))
        self.assertEqual(self.cache.sample_alone(self.desc, self.request), new)

    def test_evicted_tile_reads_new_contents(self):
        new = self.render()
        self.cache.evict(self.desc.base)
        self.assertEqual(self.cache.sample_alone(self.desc, self.request), new)

    def test_counts_after_invalidate(self):
        self.assertEqual((self.cache.hits, self.cache.misses), (1, 1))
        self.cache.sample_alone(self.desc, self.request)
        self.assertFalse(ref.write_control(self.cache, ref.CONTROL_INVALIDATE, busy=False))
        self.assertEqual((self.cache.hits, self.cache.misses), (2, 1))
        self.cache.sample_alone(self.desc, self.request)
        self.assertEqual((self.cache.hits, self.cache.misses), (3, 2))

    def test_refused_while_busy(self):
        self.render()
        self.assertTrue(ref.write_control(self.cache, ref.CONTROL_CLEAR | ref.CONTROL_INVALIDATE, busy=True))
        self.assertEqual((self.cache.hits, self.cache.misses), (1, 1))
        self.assertEqual(self.cache.sample_alone(self.desc, self.request), self.old)

    def test_both_bits_accepted(self):
        new = self.render()
        self.assertFalse(ref.write_control(self.cache, ref.CONTROL_CLEAR | ref.CONTROL_INVALIDATE, busy=False))
        self.assertEqual((self.cache.hits, self.cache.misses), (0, 0))
        self.assertEqual(self.cache.sample_alone(self.desc, self.request), new)
        self.assertEqual((self.cache.hits, self.cache.misses), (1, 1))

    def test_clear_alone_while_busy(self):
        self.render()
        self.assertFalse(ref.write_control(self.cache, ref.CONTROL_CLEAR, busy=True))
        self.assertEqual((self.cache.hits, self.cache.misses), (0, 0))
        self.assertEqual(self.cache.sample_alone(self.desc, self.request), self.old)


class VectorTest(unittest.TestCase):

    def test_files_agree(self):
        files = sorted(CASES.glob("*.hex"))
        self.assertTrue(files)
        for path in files:
            for request, desc, seed, expected in read_cases(path):
                colors = ref.sample(ref.Memory(seed), desc, request)
                self.assertEqual(ref.pack_result(request.tag, colors), expected, path.name)


if __name__ == "__main__":
    unittest.main()

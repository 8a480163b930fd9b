from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
TILE_MASK = (1 << 35) - 1
MAX_LOG2 = 10

FILTER_POINT = 0
FILTER_BILINEAR = 1
FILTER_TRILINEAR = 2
FILTER_RESERVED = 3

REPEAT = 0
CLAMP = 1


@dataclass
class Descriptor:
    base: int = 0
    clamp_u: int = REPEAT
    clamp_v: int = REPEAT
    width_log2: int = 0
    height_log2: int = 0

    @classmethod
    def from_registers(cls, low, high):
        return cls(
            base=(low & MASK32) | ((high & 0x7) << 32),
            clamp_u=(high >> 3) & 1,
            clamp_v=(high >> 4) & 1,
            width_log2=min((high >> 8) & 0xF, MAX_LOG2),
            height_log2=min((high >> 12) & 0xF, MAX_LOG2),
        )

    def registers(self):
        low = self.base & MASK32
        high = ((self.base >> 32) & 0x7) | (self.clamp_u << 3) | (self.clamp_v << 4)
        high |= (self.width_log2 << 8) | (self.height_log2 << 12)
        return low, high


@dataclass
class Request:
    pixels: list = field(default_factory=lambda: [(0, 0)] * 4)
    slot: int = 0
    level: int = 0
    lod_frac: int = 0
    filter: int = FILTER_BILINEAR
    tag: int = 0

    def pack(self):
        word = 0
        for p, (u, v) in enumerate(self.pixels):
            word |= (u & 0xFFFFF) << (40 * p)
            word |= (v & 0xFFFFF) << (40 * p + 20)
        word |= (self.slot & 0x7) << 160
        word |= (self.level & 0xF) << 163
        word |= (self.lod_frac & 0xFF) << 167
        word |= (self.filter & 0x3) << 175
        word |= (self.tag & 0xFF) << 177
        return word

    @classmethod
    def unpack(cls, word):
        pixels = []
        for p in range(4):
            u = (word >> (40 * p)) & 0xFFFFF
            v = (word >> (40 * p + 20)) & 0xFFFFF
            pixels.append((u, v))
        return cls(
            pixels=pixels,
            slot=(word >> 160) & 0x7,
            level=(word >> 163) & 0xF,
            lod_frac=(word >> 167) & 0xFF,
            filter=(word >> 175) & 0x3,
            tag=(word >> 177) & 0xFF,
        )


def pack_result(tag, colors):
    word = (tag & 0xFF) << 128
    for p, color in enumerate(colors):
        word |= (color & MASK32) << (32 * p)
    return word


def unpack_result(word):
    colors = [(word >> (32 * p)) & MASK32 for p in range(4)]
    return (word >> 128) & 0xFF, colors


def fixed(value):
    """Unsigned 12.8 from a texel-space coordinate."""
    return int(round(value * 256)) & 0xFFFFF


# texel contents

def pattern_texel(tile, index):
    # seed 0 gives a texture that can be followed by hand
    x = index & 7
    y = index >> 3
    return (32 * x) | ((32 * y) << 8) | ((tile & 0xFF) << 16) | (0xFF << 24)


def texel_value(seed, tile, index):
    if seed == 0:
        return pattern_texel(tile, index)
    low = tile & MASK32
    high = ((tile >> 32) & 0x7) << 8 | (index & 0x3F)
    h = (seed ^ (low * 0x9E3779B1)) & MASK32
    h = (h ^ (high * 0x85EBCA77)) & MASK32
    h ^= h >> 16
    h = (h * 0x7FEB352D) & MASK32
    h ^= h >> 15
    h = (h * 0x846CA68B) & MASK32
    h ^= h >> 16
    return h


class Memory:
    """Tile address to 64 RGBA8 texels, texel (x, y) at index 8y + x."""

    def __init__(self, seed=1):
        self.seed = seed & MASK32
        self.written = {}

    def texel(self, tile, index):
        tile &= TILE_MASK
        if tile in self.written:
            return self.written[tile][index]
        return texel_value(self.seed, tile, index)

    def tile(self, tile):
        return [self.texel(tile, i) for i in range(64)]

    def write_tile(self, tile, texels):
        assert len(texels) == 64
        self.written[tile & TILE_MASK] = [t & MASK32 for t in texels]

    def fill_beat(self, tile, beat):
        """512-bit fill beat: bit 0 of beat picks the right half, bit 1 the lower half."""
        data = 0
        for y in range(4):
            for x in range(4):
                tx = x + 4 * (beat & 1)
                ty = y + 4 * ((beat >> 1) & 1)
                data |= self.texel(tile, 8 * ty + tx) << (32 * (4 * y + x))
        return data


# filtering

def lerp_channel(a, b, f):
    return (a * (256 - f) + b * f + 128) >> 8


def lerp(a, b, f):
    out = 0
    for c in range(4):
        ca = (a >> (8 * c)) & 0xFF
        cb = (b >> (8 * c)) & 0xFF
        out |= lerp_channel(ca, cb, f) << (8 * c)
    return out


# addressing

@dataclass
class Level:
    width_log2: int
    height_log2: int
    row_tiles_log2: int
    base: int
    clamp_u: int
    clamp_v: int


def last_level(desc):
    return max(desc.width_log2, desc.height_log2)


def level_tiles(width_log2, height_log2):
    return (1 << max(0, width_log2 - 3)) * (1 << max(0, height_log2 - 3))


def level_geometry(desc, level):
    level = min(level, last_level(desc))
    base = desc.base
    for finer in range(level):
        base += level_tiles(max(0, desc.width_log2 - finer), max(0, desc.height_log2 - finer))
    width_log2 = max(0, desc.width_log2 - level)
    height_log2 = max(0, desc.height_log2 - level)
    return Level(
        width_log2=width_log2,
        height_log2=height_log2,
        row_tiles_log2=max(0, width_log2 - 3),
        base=base & TILE_MASK,
        clamp_u=desc.clamp_u,
        clamp_v=desc.clamp_v,
    )


def wrap(x, size_log2, clamp):
    size = 1 << size_log2
    if clamp:
        return min(max(x, 0), size - 1)
    return x & (size - 1)


def texel_address(geometry, x, y):
    wx = wrap(x, geometry.width_log2, geometry.clamp_u)
    wy = wrap(y, geometry.height_log2, geometry.clamp_v)
    tile = (geometry.base + ((wy >> 3) << geometry.row_tiles_log2) + (wx >> 3)) & TILE_MASK
    return tile, 8 * (wy & 7) + (wx & 7)


def footprint(u, v, bilinear):
    """Unwrapped corner (x0, y0) and fractions of one pixel."""
    if not bilinear:
        return u >> 8, v >> 8, 0, 0
    su = u - 128
    sv = v - 128
    return su >> 8, sv >> 8, su & 0xFF, sv & 0xFF


def sample_pixel(memory, geometry, u, v, bilinear):
    x0, y0, fx, fy = footprint(u, v, bilinear)
    texels = []
    for dy in (0, 1):
        for dx in (0, 1):
            tile, index = texel_address(geometry, x0 + dx, y0 + dy)
            texels.append(memory.texel(tile, index))
    if not bilinear:
        return texels[0]
    top = lerp(texels[0], texels[1], fx)
    bottom = lerp(texels[2], texels[3], fx)
    return lerp(top, bottom, fy)


def quad_tiles(desc, request):
    """Every tile address that a quad reads."""
    tiles = set()
    for geometry, pixels, bilinear in passes(desc, request):
        for u, v in pixels:
            x0, y0, _, _ = footprint(u, v, bilinear)
            for dy in ((0, 1) if bilinear else (0,)):
                for dx in ((0, 1) if bilinear else (0,)):
                    tiles.add(texel_address(geometry, x0 + dx, y0 + dy)[0])
    return tiles


def passes(desc, request):
    last = last_level(desc)
    if request.filter == FILTER_TRILINEAR:
        first = level_geometry(desc, min(request.level, last))
        second = level_geometry(desc, min(request.level + 1, last))
        halved = [(u >> 1, v >> 1) for u, v in request.pixels]
        return [(first, request.pixels, True), (second, halved, True)]
    bilinear = request.filter != FILTER_POINT
    return [(level_geometry(desc, min(request.level, last)), request.pixels, bilinear)]


def sample(memory, desc, request):
    """Four RGBA8 results of a quad, pixel 0 first."""
    results = []
    for p in range(4):
        colors = [sample_pixel(memory, g, pix[p][0], pix[p][1], b) for g, pix, b in passes(desc, request)]
        if len(colors) == 2:
            results.append(lerp(colors[0], colors[1], request.lod_frac))
        else:
            results.append(colors[0])
    return results


# cache contents and the invalidate (release 1.1)

class Cache:
    """Tiles of the L1, each with the texels it was filled with.

    Reads through the cache see a tile as the L2 held it when it was filled. A tile that is evicted
    and filled again reads the L2 as it is then, so until an invalidate, a tile that a render pass
    has rewritten in the L2 may read either way.
    """

    def __init__(self, memory):
        self.memory = memory
        self.tiles = {}
        self.hits = 0
        self.misses = 0

    def texel(self, tile, index):
        tile &= TILE_MASK
        if tile not in self.tiles:
            self.tiles[tile] = self.memory.tile(tile)
        return self.tiles[tile][index]

    def sample_alone(self, desc, request):
        """A quad alone whose footprint fits one window: every tile it reads is looked up once, and
        once more on the replay if it missed."""
        for tile in sorted(quad_tiles(desc, request)):
            if tile in self.tiles:
                self.hits = (self.hits + 1) & MASK32
            else:
                self.misses = (self.misses + 1) & MASK32
                self.hits = (self.hits + 1) & MASK32
        return sample(self, desc, request)

    def evict(self, tile):
        self.tiles.pop(tile & TILE_MASK, None)

    def invalidate(self):
        self.tiles.clear()


CONTROL_CLEAR = 0x1
CONTROL_INVALIDATE = 0x2


def write_control(cache, value, busy):
    """CONTROL write acted on by the core, with STATUS.busy as it was in the cycle before. Returns
    PSLVERR. A write with bit 1 set is refused while busy and then has no effect, bit 0 included."""
    if value & CONTROL_INVALIDATE and busy:
        return True
    if value & CONTROL_CLEAR:
        cache.hits = 0
        cache.misses = 0
    if value & CONTROL_INVALIDATE:
        cache.invalidate()
    return False

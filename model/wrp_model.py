#!/usr/bin/env python3
# Helsingor-WRP reference model

import argparse
import os

CELL_W = 72
SPAN_W = 8
BAND_LINES = 16
COLORS = 3
STEP_MULTIPLIER = 58254
ACC_BITS = 24
COORD_LIMIT = 4095

LINE_CYCLES = 4500
BAND_TIME = BAND_LINES * LINE_CYCLES
FAB_CYCLE = 1188.0 / 800.0
CORE_NS = 1000.0 / 1188.0


class DeadlockError(Exception):
    pass


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


# Cell setup and accumulation

def cell_setup(top, bottom, line, cell):
    left = top[cell] * 16 + (bottom[cell] - top[cell]) * line
    right = top[cell + 1] * 16 + (bottom[cell + 1] - top[cell + 1]) * line
    step = ((right - left) * STEP_MULTIPLIER) >> 19
    start = left << 3
    return start, step


def split(acc):
    if acc < 0:
        return 0, 0
    if acc >> 11 >= COORD_LIMIT:
        return COORD_LIMIT - 1, 63
    return acc >> 11, (acc >> 5) & 63


def line_accumulators(top, bottom, line):
    cells = len(top) - 1
    values = []
    for cell in range(cells):
        start, step = cell_setup(top, bottom, line, cell)
        acc = start
        for _ in range(CELL_W):
            values.append(acc)
            acc = wrap(acc + step, ACC_BITS)
    return values


def line_coordinates(mesh, line):
    """Per color: list of (u0, fu, v0, fv) for every pixel of one band line."""
    coordinates = []
    for color in range(COLORS):
        u_acc = line_accumulators(mesh.top[color][0], mesh.bottom[color][0], line)
        v_acc = line_accumulators(mesh.top[color][1], mesh.bottom[color][1], line)
        row = []
        for u, v in zip(u_acc, v_acc):
            u0, fu = split(u)
            v0, fv = split(v)
            row.append((u0, fu, v0, fv))
        coordinates.append(row)
    return coordinates


# Bank keys and crossbar

def bank_keys(u0, v0):
    """Keys of the four banks of one color, in bank order (px, py) = 00, 10, 01, 11."""
    keys = []
    for py in range(2):
        for px in range(2):
            x = u0 if (u0 & 1) == px else u0 + 1
            y = v0 if (v0 & 1) == py else v0 + 1
            lane = ((y >> 1) & 1) << 2 | ((x >> 1) & 3)
            keys.append((x >> 3, y >> 3, (y >> 2) & 1, lane))
    return keys


def crossbar_banks(u0, v0):
    """Bank (px, py) of t00, t10, t01, t11."""
    odd_u = u0 & 1
    odd_v = v0 & 1
    return [(odd_u, odd_v), (1 - odd_u, odd_v), (odd_u, 1 - odd_v), (1 - odd_u, 1 - odd_v)]


def fill_word(beat, px, py):
    """Bank word written by one fill beat: lane n holds texel byte 8*r + x."""
    word = 0
    for lane in range(8):
        r = ((lane >> 2) << 1) | py
        x = ((lane & 3) << 1) | px
        word |= beat[8 * r + x] << (8 * lane)
    return word


# Bilinear filter

def bilinear(t00, t10, t01, t11, fu, fv):
    a = t00 * (64 - fu) + t10 * fu
    b = t01 * (64 - fu) + t11 * fu
    c = a * (64 - fv) + b * fv
    return (c + 512) >> 10


def pack_pixel(red, green, blue):
    return red | green << 10 | blue << 20


# Link lane words

def lane_word(value, sync):
    word = (sync & 1) << 10 | (value & 0x3FF)
    parity = (bin(word).count("1") & 1) ^ 1
    return parity << 11 | word


def lane_unit_intervals(word):
    return word >> 6, word & 0x3F


# Eye buffer

def texel_pattern(x, y, color):
    return (x * 7 + y * 13 + color * 83 + (x >> 3) * (y >> 3)) & 0xFF


class EyeBuffer:
    def __init__(self, base, pitch, texel=texel_pattern):
        self.base = base
        self.pitch = pitch
        self.texel = texel

    def record_address(self, tile_x, tile_y):
        return (self.base << 8) + (tile_y * self.pitch + tile_x) * 256

    def beat_address(self, tile_x, tile_y, half, color):
        return self.record_address(tile_x, tile_y) + half * 96 + color * 32

    def beat(self, address):
        """32 bytes of the beat at a 32-byte aligned byte address."""
        record = ((address - (self.base << 8)) >> 8)
        offset = address & 0xFF
        if offset >= 192:
            return [0] * 32
        tile_y, tile_x = divmod(record, self.pitch)
        half, color = divmod(offset // 32, 3)
        data = []
        for r in range(4):
            for x in range(8):
                data.append(self.texel(8 * tile_x + x, 8 * tile_y + 4 * half + r, color))
        return data


# Band pixels

def band_pixels(mesh, eye):
    pixels = []
    for line in range(BAND_LINES):
        coordinates = line_coordinates(mesh, line)
        width = len(coordinates[0])
        for x in range(width):
            channel = []
            for color in range(COLORS):
                u0, fu, v0, fv = coordinates[color][x]
                t00 = eye.texel(u0, v0, color)
                t10 = eye.texel(u0 + 1, v0, color)
                t01 = eye.texel(u0, v0 + 1, color)
                t11 = eye.texel(u0 + 1, v0 + 1, color)
                channel.append(bilinear(t00, t10, t01, t11, fu, fv))
            pixels.append(pack_pixel(*channel))
    return pixels


def line_checksum(pixels):
    """Fletcher-style sums over one line: {sum2, sum1}, each modulo 2**32."""
    sum1 = 0
    sum2 = 0
    for pixel in pixels:
        sum1 = (sum1 + pixel) & 0xFFFFFFFF
        sum2 = (sum2 + sum1) & 0xFFFFFFFF
    return sum2 << 32 | sum1


# Band mesh

class BandMesh:
    """top[color][axis][vertex], bottom[...]; axis 0 is U, 1 is V; Q12.4."""

    def __init__(self, top, bottom):
        self.top = top
        self.bottom = bottom

    def words(self):
        """Band mesh words, one per vertex, as 256-bit integers."""
        vertices = len(self.top[0][0])
        words = []
        for i in range(vertices):
            word = 0
            for j in range(6):
                word |= self.top[j // 2][j % 2][i] << (16 * j)
                word |= self.bottom[j // 2][j % 2][i] << (16 * (j + 6))
            words.append(word)
        return words


def mesh_from_function(function, band, vertices):
    """Band mesh of vertex rows band and band+1 from function(x, y, color) -> (u, v) texels."""
    rows = []
    for row in (band, band + 1):
        values = [[[0] * vertices for _ in range(2)] for _ in range(COLORS)]
        for color in range(COLORS):
            for i in range(vertices):
                u, v = function(CELL_W * i, BAND_LINES * row, color)
                values[color][0][i] = saturate(int(round(u * 16)), 0, 65535)
                values[color][1][i] = saturate(int(round(v * 16)), 0, 65535)
        rows.append(values)
    return BandMesh(rows[0], rows[1])


# Pose sample and extrapolation

POSE_FIELDS = [
    ("age", 0, 16, False),
    ("off_u", 16, 16, True),
    ("off_v", 32, 16, True),
    ("rot", 48, 16, True),
    ("off_u_rate", 64, 12, True),
    ("off_v_rate", 76, 12, True),
    ("rot_rate", 88, 12, True),
    ("pupil_x", 100, 8, False),
    ("pupil_y", 108, 8, False),
    ("pupil_x_rate", 116, 6, True),
    ("pupil_y_rate", 122, 6, True),
]


def pack_pose(sample):
    word = 0
    for name, low, width, _ in POSE_FIELDS:
        word |= (sample.get(name, 0) & ((1 << width) - 1)) << low
    return word


def unpack_pose(word):
    sample = {}
    for name, low, width, signed in POSE_FIELDS:
        value = (word >> low) & ((1 << width) - 1)
        sample[name] = wrap(value, width) if signed else value
    return sample


def extrapolate(sample, tick, held_cycles, ex_dt):
    """Pose and pupil at the band's emission time; held_cycles counts from the sample's entry into the core."""
    limit = (1 << 20) - 1
    age = min(sample["age"] * tick + held_cycles, limit)
    dt = min(age + ex_dt, limit)
    result = {}
    for name in ("off_u", "off_v", "rot"):
        result[name] = saturate(sample[name] + ((sample[name + "_rate"] * dt) >> 18), -32768, 32767)
    for name in ("pupil_x", "pupil_y"):
        result[name] = saturate(sample[name] + ((sample[name + "_rate"] * dt) >> 18), 0, 255)
    return result


# Mesh blend and pose correction

def select_meshes(pupil_x, pupil_y, grid_nx, grid_ny):
    def axis(pupil, count):
        index = pupil >> 5
        if index > count - 2:
            return count - 2, 31
        return index, pupil & 31

    ix, fx = axis(pupil_x, grid_nx)
    iy, fy = axis(pupil_y, grid_ny)
    m00 = iy * grid_nx + ix
    meshes = [m00, m00 + 1, m00 + grid_nx, m00 + grid_nx + 1]
    weights = [(32 - fx) * (32 - fy), fx * (32 - fy), (32 - fx) * fy, fx * fy]
    return meshes, weights


def blend_value(values, weights):
    return (sum(w * v for w, v in zip(weights, values)) + 512) >> 10


def pose_correct(m_u, m_v, pose, center_u, center_v):
    u = m_u + pose["off_u"] - ((pose["rot"] * (m_v - center_v)) >> 15)
    v = m_v + pose["off_v"] + ((pose["rot"] * (m_u - center_u)) >> 15)
    return saturate(u, 0, 65535), saturate(v, 0, 65535)


def blend_row(rows, weights, pose, center_u, center_v):
    """rows[basis][vertex] = (uR, vR, uG, vG, uB, vB); returns values[color][axis][vertex]."""
    vertices = len(rows[0])
    values = [[[0] * vertices for _ in range(2)] for _ in range(COLORS)]
    for i in range(vertices):
        for color in range(COLORS):
            m_u = blend_value([rows[b][i][2 * color] for b in range(4)], weights)
            m_v = blend_value([rows[b][i][2 * color + 1] for b in range(4)], weights)
            u, v = pose_correct(m_u, m_v, pose, center_u, center_v)
            values[color][0][i] = u
            values[color][1][i] = v
    return values


def blend_band(calibrated, band, pose, grid_nx, grid_ny, center_u, center_v):
    """calibrated[mesh][row][vertex] = six Q12.4 values; returns the band's BandMesh."""
    meshes, weights = select_meshes(pose["pupil_x"], pose["pupil_y"], grid_nx, grid_ny)
    top = blend_row([calibrated[m][band] for m in meshes], weights, pose, center_u, center_v)
    bottom = blend_row([calibrated[m][band + 1] for m in meshes], weights, pose, center_u, center_v)
    return BandMesh(top, bottom)


def mesh_record(vertices):
    """512-byte record of one vertex row, as 16 little-endian beats of 32 bytes."""
    data = bytearray(512)
    for i, values in enumerate(vertices):
        for j, value in enumerate(values):
            data[12 * i + 2 * j] = value & 0xFF
            data[12 * i + 2 * j + 1] = value >> 8
    return data


# Fetch walker

def span_footprints(mesh, line):
    """Per span: per color (u_min, u_max, v_min, v_max), from the clamped first and last pixels."""
    coordinates = line_coordinates(mesh, line)
    width = len(coordinates[0])
    spans = []
    for first in range(0, width, SPAN_W):
        last = first + SPAN_W - 1
        colors = []
        for color in range(COLORS):
            u_a, _, v_a, _ = coordinates[color][first]
            u_b, _, v_b, _ = coordinates[color][last]
            colors.append((min(u_a, u_b), max(u_a, u_b), min(v_a, v_b), max(v_a, v_b)))
        spans.append(colors)
    return spans


def span_halves(footprint):
    """Tiles of one span in walk order, each with the (half, color) fills it needs."""
    tiles = {}
    for color, (u_min, u_max, v_min, v_max) in enumerate(footprint):
        for tile_x in range(u_min >> 3, ((u_max + 1) >> 3) + 1):
            for tile_y in range(v_min >> 3, ((v_max + 1) >> 3) + 1):
                for half in range(2):
                    low = 8 * tile_y + 4 * half
                    if v_min <= low + 3 and v_max + 1 >= low:
                        tiles.setdefault((tile_x, tile_y), set()).add((half, color))
    return [(tile, sorted(tiles[tile])) for tile in sorted(tiles)]


class TagTable:
    """Transaction-level tag table: one entry a tile, a state for each (half, color)."""

    def __init__(self, entries):
        self.entries = entries
        self.resident = {}

    def release_through(self, span):
        for tile in [t for t, e in self.resident.items() if e["last"] <= span]:
            del self.resident[tile]

    def walk_span(self, span, tiles):
        """Allocate and request one span's tiles; returns the beats requested."""
        if len(tiles) > self.entries // 4:
            raise DeadlockError("span %d needs %d entries, more than a quarter of %d" % (span, len(tiles), self.entries))
        beats = []
        for tile, needs in tiles:
            entry = self.resident.get(tile)
            if entry is None:
                if len(self.resident) >= self.entries:
                    oldest = min(e["last"] for e in self.resident.values())
                    if oldest >= span - 1:
                        raise DeadlockError("span %d finds no free entry" % span)
                    self.release_through(oldest)
                entry = {"last": span, "states": set()}
                self.resident[tile] = entry
            entry["last"] = span
            for need in needs:
                if need not in entry["states"]:
                    entry["states"].add(need)
                    beats.append((span, need[1], tile[0], tile[1], need[0]))
        return beats


def band_walk(mesh, tag_entries):
    """Every tile beat of one band in request order: (span, color, tile_x, tile_y, half)."""
    table = TagTable(tag_entries)
    beats = []
    most = 0
    span = 0
    for line in range(BAND_LINES):
        for footprint in span_footprints(mesh, line):
            tiles = span_halves(footprint)
            most = max(most, len(tiles))
            beats.extend(table.walk_span(span, tiles))
            span += 1
    return beats, most


# Fence timing estimate

def pixel_needs(mesh):
    """Per pixel of the band: the (tile, half, color) fills that its 12 bank reads use."""
    needs = []
    for line in range(BAND_LINES):
        coordinates = line_coordinates(mesh, line)
        for x in range(len(coordinates[0])):
            pixel = set()
            for color in range(COLORS):
                u0, _, v0, _ = coordinates[color][x]
                for tile_x, tile_y, half, _ in bank_keys(u0, v0):
                    pixel.add((tile_x, tile_y, half, color))
            needs.append(pixel)
    return needs


class FenceTiming:
    """Walker, tag table, fabric, pixel stream, output FIFO and link, one core cycle a unit."""

    def __init__(self, tag_entries, round_trip, lead=4000, request_cycles=6, fill_cycles=8,
                 fifo_pixels=480, back_pressure=True, miss_penalty=2, write_stages=9):
        self.tag_entries = tag_entries
        self.round_trip = round_trip
        self.lead = lead
        self.request_cycles = request_cycles
        self.fill_cycles = fill_cycles
        self.fifo_pixels = fifo_pixels
        self.back_pressure = back_pressure
        self.miss_penalty = miss_penalty
        self.write_stages = write_stages

    def run(self, meshes, width):
        spans_per_line = width // SPAN_W
        spans_per_band = spans_per_line * BAND_LINES
        pixels_per_band = width * BAND_LINES
        first_link = self.lead

        span_tiles = []
        pixel_fills = []
        for mesh in meshes:
            for line in range(BAND_LINES):
                for footprint in span_footprints(mesh, line):
                    span_tiles.append(span_halves(footprint))
            pixel_fills.extend(pixel_needs(mesh))

        total_pixels = len(pixel_fills)
        owed = []
        for index in range(total_pixels):
            band, rest = divmod(index, pixels_per_band)
            line, x = divmod(rest, width)
            owed.append(first_link + band * BAND_TIME + line * LINE_CYCLES + 2 * x)

        resident = {}
        fills = {}
        compare = [0.0] * total_pixels
        computed = 0
        ar_free = 0.0
        r_free = 0.0
        walker = 0.0
        beats = [0] * len(meshes)
        most_resident = 0
        late = None

        def warp_start(band):
            return first_link + band * BAND_TIME - self.lead

        def advance_pixels(through):
            nonlocal computed, late
            while computed <= through:
                i = computed
                band, rest = divmod(i, pixels_per_band)
                if rest == 0:
                    nominal = max(warp_start(band), first_span_valid(band)) + 4
                    if i > 0:
                        nominal = max(nominal, compare[i - 1] + 1)
                else:
                    nominal = compare[i - 1] + 1
                if self.back_pressure and i >= self.fifo_pixels:
                    nominal = max(nominal, owed[i - self.fifo_pixels] - self.write_stages + 2)
                need = max(fills[key] for key in pixel_fills[i])
                compare[i] = nominal if need <= nominal else need + self.miss_penalty
                if self.back_pressure and late is None and compare[i] + self.write_stages > owed[i]:
                    late = i
                computed += 1

        def first_span_valid(band):
            first = band * pixels_per_band
            return max(fills[key] for i in range(first, first + SPAN_W) for key in pixel_fills[i])

        def release_time(span):
            band, rest = divmod(span, spans_per_band)
            line, column = divmod(rest, spans_per_line)
            last_pixel = band * pixels_per_band + line * width + column * SPAN_W + SPAN_W - 1
            advance_pixels(last_pixel)
            return compare[last_pixel] + 3

        for span, tiles in enumerate(span_tiles):
            band = span // spans_per_band
            walker = max(walker, warp_start(band))
            for tile, needs in tiles:
                walker += 1
                entry = resident.get(tile)
                if entry is None:
                    if len(resident) >= self.tag_entries:
                        oldest = min(e for e in resident.values())
                        if oldest >= span - 1:
                            raise DeadlockError("span %d finds no free entry" % span)
                        walker = max(walker, release_time(oldest))
                        for t in [t for t, e in resident.items() if e <= oldest]:
                            del resident[t]
                            for half in range(2):
                                for color in range(COLORS):
                                    fills.pop((t[0], t[1], half, color), None)
                resident[tile] = span
                most_resident = max(most_resident, len(resident))
                for half, color in needs:
                    key = (tile[0], tile[1], half, color)
                    if key not in fills:
                        issue = max(walker + self.request_cycles, ar_free)
                        ar_free = issue + FAB_CYCLE
                        data = max(issue + self.round_trip, r_free)
                        r_free = data + FAB_CYCLE
                        fills[key] = data + self.fill_cycles
                        beats[band] += 1
        advance_pixels(total_pixels - 1)

        cycles = []
        for band in range(len(meshes)):
            first = band * pixels_per_band
            last = first + pixels_per_band - 1
            cycles.append(compare[last] + self.write_stages - (compare[first] - 4))
        return {"late": late, "beats": beats, "band_cycles": cycles, "most_resident": most_resident}


def tolerated_round_trip(meshes, width, tag_entries, low=0, high=4000):
    """Longest fabric round trip, in core cycles, with no late pixel."""
    while high - low > 1:
        middle = (low + high) // 2
        if FenceTiming(tag_entries, middle).run(meshes, width)["late"] is None:
            low = middle
        else:
            high = middle
    return low


# Lens workload

PANEL = 2160
EYE_SIZE = 2304
LENS_SCALE = 0.76
LENS_K1 = 0.12
LENS_CHROMA = (0.9975, 1.0, 1.0025)
GRID = 2


def lens_position(x, y, color, mesh_x, mesh_y):
    """Eye-buffer texel position that panel pixel (x, y) shows, for calibrated mesh (mesh_x, mesh_y)."""
    half = PANEL / 2
    px = (x - half) / half
    py = (y - half) / half
    k1 = LENS_K1 * (1 + 0.03 * (mesh_x + mesh_y - 1))
    radial = LENS_SCALE * (1 + k1 * (px * px + py * py)) * LENS_CHROMA[color]
    center = EYE_SIZE / 2
    u = center + 8 * (mesh_x - 0.5) + half * px * radial
    v = center + 8 * (mesh_y - 0.5) + half * py * radial
    return u, v


def lens_meshes():
    """calibrated[mesh][row][vertex] = (uR, vR, uG, vG, uB, vB) in Q12.4."""
    vertices = PANEL // CELL_W + 1
    rows = PANEL // BAND_LINES + 1
    calibrated = []
    for mesh_y in range(GRID):
        for mesh_x in range(GRID):
            mesh = []
            for row in range(rows):
                line = []
                for i in range(vertices):
                    values = []
                    for color in range(COLORS):
                        u, v = lens_position(CELL_W * i, BAND_LINES * row, color, mesh_x, mesh_y)
                        values.append(saturate(int(round(u * 16)), 0, 65535))
                        values.append(saturate(int(round(v * 16)), 0, 65535))
                    line.append(tuple(values))
                mesh.append(line)
            calibrated.append(mesh)
    return calibrated


LENS_POSE = {"age": 5, "off_u": 52, "off_v": -24, "rot": 66, "pupil_x": 13, "pupil_y": 22}


# Mesh limits and reports

SCALE_LIMIT = 1.25
SLOPE_LIMIT = 0.25
SPREAD_U_LIMIT = 12


def spread_v_limit(tag_entries):
    return 12 if tag_entries >= 48 else 4


def uniform_position(scale, slope, spread_u, spread_v, u_origin=100.5, v_origin=60.25):
    def position(x, y, color):
        offset = color - 1
        return (u_origin + scale * x + offset * spread_u / 2, v_origin + y + slope * x + offset * spread_v / 2)
    return position


def identity_position(x, y, color):
    return float(x), float(y)


def uniform_band(position, band, width=PANEL):
    return mesh_from_function(position, band, width // CELL_W + 1)


def mesh_geometry(mesh, width=PANEL):
    """Largest |du/dx|, |dv/dx| and color spreads over the band's lines, in texels."""
    scale = 0.0
    slope = 0.0
    spread_u = 0
    spread_v = 0
    for line in range(BAND_LINES):
        coordinates = line_coordinates(mesh, line)
        for color in range(COLORS):
            for first in range(0, width, CELL_W):
                last = first + CELL_W - 1
                u_a, fu_a, v_a, fv_a = coordinates[color][first]
                u_b, fu_b, v_b, fv_b = coordinates[color][last]
                du = (u_b + fu_b / 64) - (u_a + fu_a / 64)
                dv = (v_b + fv_b / 64) - (v_a + fv_a / 64)
                scale = max(scale, abs(du) / (CELL_W - 1))
                slope = max(slope, abs(dv) / (CELL_W - 1))
        for x in range(width):
            us = [coordinates[c][x][0] for c in range(COLORS)]
            vs = [coordinates[c][x][2] for c in range(COLORS)]
            spread_u = max(spread_u, max(us) - min(us))
            spread_v = max(spread_v, max(vs) - min(vs))
    return scale, slope, spread_u, spread_v


def report(text):
    print(text, flush=True)


def lens_band_meshes(bands):
    calibrated = lens_meshes()
    pose = extrapolate(lens_sample(), 1188, 0, 0)
    center = EYE_SIZE // 2 * 16
    return [blend_band(calibrated, band, pose, GRID, GRID, center, center) for band in bands]


def lens_sample():
    sample = {name: 0 for name, _, _, _ in POSE_FIELDS}
    sample.update(LENS_POSE)
    return sample


def workloads(tag_entries):
    steep = uniform_position(SCALE_LIMIT, SLOPE_LIMIT, SPREAD_U_LIMIT, spread_v_limit(tag_entries))
    return [
        ("level identity", [uniform_band(identity_position, band) for band in (0, 1)]),
        ("lens case", lens_band_meshes((0, 1))),
        ("steepest allowed", [uniform_band(steep, band) for band in (0, 1)]),
    ]


def shared_state_beats(mesh, tag_entries):
    """Beats if a half tile were fetched for all three colors at once."""
    table = TagTable(tag_entries)
    beats = 0
    span = 0
    for line in range(BAND_LINES):
        for footprint in span_footprints(mesh, line):
            tiles = []
            for tile, needs in span_halves(footprint):
                halves = sorted(set(half for half, _ in needs))
                tiles.append((tile, [(half, color) for half in halves for color in range(COLORS)]))
            beats += len(table.walk_span(span, tiles))
            span += 1
    return beats


def command_beats(arguments):
    report("band beats, per-color half states, walker at full lead")
    report("%-18s %5s %7s %7s %6s %6s %6s %8s %8s %8s" % (
        "mesh", "tags", "scale", "slope", "spr_u", "spr_v", "tiles", "beats", "a_span", "axi_cyc"))
    for tags in (64, 32):
        for name, meshes in workloads(tags):
            mesh = meshes[0]
            scale, slope, spread_u, spread_v = mesh_geometry(mesh)
            beats, most = band_walk(mesh, tags)
            report("%-18s %5d %7.3f %7.3f %6d %6d %6d %8d %8.2f %8.0f" % (
                name, tags, scale, slope, spread_u, spread_v, most, len(beats),
                len(beats) / (PANEL // SPAN_W * BAND_LINES), len(beats) * FAB_CYCLE))
            if name == "steepest allowed":
                counts = [sum(1 for b in beats if b[1] == color) for color in range(COLORS)]
                spans = {}
                for beat in beats:
                    spans[beat[0]] = spans.get(beat[0], 0) + 1
                report("%-18s %5d beats by color R %d, G %d, B %d; most in one span %d" % (
                    "", tags, counts[0], counts[1], counts[2], max(spans.values())))
                report("%-18s %5d with one state a half for all colors: %d beats" % (
                    "", tags, shared_state_beats(mesh, tags)))


def command_round_trip(arguments):
    report("tolerated fabric round trip (AR handshake to R beat), two bands, back-pressure on")
    for tags in (64, 32):
        for name, meshes in workloads(tags):
            cycles = tolerated_round_trip(meshes, PANEL, tags)
            report("%-18s tags %2d: %4d core cycles, %4.0f ns, %4.0f fab cycles" % (
                name, tags, cycles, cycles * CORE_NS, cycles / FAB_CYCLE))


def command_band_cycles(arguments):
    report("band_cycles with CTRL.bp_off=1, fabric round trip %d fab cycles" % arguments.fab_cycles)
    round_trip = arguments.fab_cycles * FAB_CYCLE
    for tags in (64, 32):
        for name, meshes in workloads(tags):
            result = FenceTiming(tags, round_trip, back_pressure=False).run(meshes, PANEL)
            report("%-18s tags %2d: band_cycles %s, beats %s" % (
                name, tags, ", ".join("%.0f" % c for c in result["band_cycles"]), result["beats"]))


def throughput_round_trip(meshes, tag_entries, limit=36000, low=10, high=400):
    """Longest round trip, in fab cycles, with BAND_CYCLES at most limit and CTRL.bp_off set."""
    while high - low > 1:
        middle = (low + high) // 2
        result = FenceTiming(tag_entries, middle * FAB_CYCLE, back_pressure=False).run(meshes, PANEL)
        if max(result["band_cycles"]) <= limit:
            low = middle
        else:
            high = middle
    return low


def command_throughput(arguments):
    report("longest fabric round trip with band_cycles at most 36,000, CTRL.bp_off=1")
    for tags in (64, 32):
        for name, meshes in workloads(tags)[:2]:
            fab_cycles = throughput_round_trip(meshes, tags)
            report("%-18s tags %2d: %3d fab cycles, %4.0f ns" % (name, tags, fab_cycles, fab_cycles * 1.25))


def command_late(arguments):
    meshes = dict(workloads(arguments.tags))[arguments.mesh]
    for fab_cycles in arguments.fab_cycles:
        result = FenceTiming(arguments.tags, fab_cycles * FAB_CYCLE).run(meshes, PANEL)
        late = result["late"]
        where = "no late pixel" if late is None else "late at band %d pixel %d" % divmod(late, PANEL * BAND_LINES)
        report("%s, tags %d, round trip %d fab cycles: %s" % (arguments.mesh, arguments.tags, fab_cycles, where))


# Lens case files

EYE_BASE = 0x10000000
MESH_BASE = 0x10000000
LENS_REGISTERS = [
    (0x0C, 2250 << 16 | 2160),
    (0x10, 2200 << 16 | 2160),
    (0x14, 2212 << 16 | 2168),
    (0x18, 2168 << 16 | 2164),
    (0x1C, 4000),
    (0x20, EYE_BASE),
    (0x24, EYE_SIZE // 8),
    (0x28, MESH_BASE),
    (0x2C, PANEL // BAND_LINES + 1),
    (0x30, GRID << 4 | GRID),
    (0x34, (EYE_SIZE // 2 * 16) << 16 | EYE_SIZE // 2 * 16),
    (0x38, 1188),
    (0x04, 1),
]


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    report("wrote %s (%d lines)" % (path, len(lines)))


def command_lens_case(arguments):
    out = arguments.out
    os.makedirs(out, exist_ok=True)

    # Calibrated meshes
    calibrated = lens_meshes()
    lines = []
    for mesh in calibrated:
        for row in mesh:
            record = mesh_record(row)
            for beat in range(16):
                data = record[32 * beat:32 * beat + 32]
                lines.append("".join("%02x" % byte for byte in reversed(data)))
    write_lines(os.path.join(out, "mesh.hex"), lines)

    # Registers and pose sample
    write_lines(os.path.join(out, "registers.hex"), ["%04x%08x" % item for item in LENS_REGISTERS])
    write_lines(os.path.join(out, "pose.hex"), ["%032x" % pack_pose(lens_sample())])

    # Expected pixels
    pose = extrapolate(lens_sample(), 1188, 0, 0)
    center = EYE_SIZE // 2 * 16
    eye = EyeBuffer(EYE_BASE, EYE_SIZE // 8)
    bands = PANEL // BAND_LINES
    checksums = []
    for band in range(bands):
        mesh = blend_band(calibrated, band, pose, GRID, GRID, center, center)
        pixels = band_pixels(mesh, eye)
        if band == 0:
            write_lines(os.path.join(out, "band0_pixels.hex"), ["%08x" % p for p in pixels])
        for line in range(BAND_LINES):
            checksums.append("%016x" % line_checksum(pixels[line * PANEL:(line + 1) * PANEL]))
        if band % 16 == 0:
            report("band %d done" % band)
    write_lines(os.path.join(out, "line_checksums.hex"), checksums)


def main():
    parser = argparse.ArgumentParser(description="Helsingor-WRP reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    lens = commands.add_parser("lens-case", help="write the lens_mesh test case")
    lens.add_argument("out")
    lens.set_defaults(run=command_lens_case)

    beats = commands.add_parser("beats", help="tile beats a band")
    beats.set_defaults(run=command_beats)

    round_trip = commands.add_parser("round-trip", help="tolerated fabric round trip")
    round_trip.set_defaults(run=command_round_trip)

    cycles = commands.add_parser("band-cycles", help="band_cycles without back-pressure")
    cycles.add_argument("--fab-cycles", type=int, default=100)
    cycles.set_defaults(run=command_band_cycles)

    throughput = commands.add_parser("throughput", help="round trip that keeps band_cycles under 36,000")
    throughput.set_defaults(run=command_throughput)

    late = commands.add_parser("late", help="late band check at given round trips")
    late.add_argument("--mesh", default="lens case", choices=["level identity", "lens case", "steepest allowed"])
    late.add_argument("--tags", type=int, default=64)
    late.add_argument("fab_cycles", type=int, nargs="+")
    late.set_defaults(run=command_late)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()

# Harmonic-sum detector reference model

import random
import sys

TILE_POWERS = 8192
TILE_BEATS = 512
HARMONICS = 16
STAGES = (2, 4, 8, 16)
LIST_LENGTH = 16
SLICES = 8

ADDR_GEOMETRY = 0x020
ADDR_SEG_BASE = 0x040
ADDR_SEG_PITCH = 0x080
ADDR_MEAN = 0x0C0
ADDR_SCALE = 0x0D0
ADDR_THRESH = 0x0E0
ADDR_STATUS = 0x004
ADDR_PASS_START = 0x008


def round_div(numerator, denominator):
    """numerator / denominator rounded to nearest, halves away from zero"""
    quotient, remainder = divmod(abs(numerator), denominator)
    if 2 * remainder >= denominator:
        quotient += 1
    return quotient if numerator >= 0 else -quotient


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Tile geometry

def segment_width(h, nb, b0_mod16):
    return round_div(h * (b0_mod16 + nb - 1), 16) - round_div(h * b0_mod16, 16) + 1


def segment_rows(h, nz):
    return 2 * round_div(h * nz, 16) + 1


def segment_layout(nb, nz, b0_mod16):
    """SEG_BASE and SEG_PITCH (index h-1) and the tile's power count"""
    bases = []
    pitches = []
    total = 0
    for h in range(1, HARMONICS + 1):
        width = segment_width(h, nb, b0_mod16 % 16)
        bases.append(total)
        pitches.append(width)
        total += width * segment_rows(h, nz)
    return bases, pitches, total


def tile_beat_count(total_powers):
    return (total_powers + 15) // 16


def power_index(regs, b0, b, z, h):
    row = round_div(h * z, 16) + round_div(h * regs.nz, 16)
    column = round_div(h * b, 16) - round_div(h * b0, 16)
    return (regs.seg_base[h - 1] + row * regs.seg_pitch[h - 1] + column) % TILE_POWERS


def bank_location(index):
    word = index // 4
    return word % 8, word // 8, index % 4


def candidates(nb, nz, b0):
    """Candidates in search order, z outer and b inner"""
    for z in range(-nz, nz + 1):
        for b in range(b0, b0 + nb):
            yield b, z


def cut_tile(plane, zero_row, b0, nb, nz):
    """Tile powers for candidates b0..b0+nb-1, -nz..nz from plane[row][bin]"""
    bases, pitches, total = segment_layout(nb, nz, b0 % 16)
    if total > TILE_POWERS:
        raise ValueError("tile of %d powers exceeds the banks" % total)
    powers = [0] * total
    for h in range(1, HARMONICS + 1):
        first_bin = round_div(h * b0, 16)
        half_rows = round_div(h * nz, 16)
        for row in range(2 * half_rows + 1):
            plane_row = zero_row - half_rows + row
            for column in range(pitches[h - 1]):
                powers[bases[h - 1] + row * pitches[h - 1] + column] = int(plane[plane_row][first_bin + column])
    return powers


def tile_beats(b0, tag, powers):
    """256-bit beats of one tile, header first"""
    beats = [(b0 & 0x3FFFFF) | ((tag & 0xFF) << 24)]
    for start in range(0, len(powers), 16):
        word = 0
        for k, power in enumerate(powers[start:start + 16]):
            word |= (power & 0xFFFF) << (16 * k)
        beats.append(word)
    return beats


# Search registers

class SearchRegisters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.nb = 0
        self.nz = 0
        self.seg_base = [0] * HARMONICS
        self.seg_pitch = [0] * HARMONICS
        self.mean = [0] * 4
        self.scale = [0] * 4
        self.thresh = [0] * 4

    @classmethod
    def for_search(cls, nb, nz, b0_mod16, mean, scale, thresh):
        regs = cls()
        regs.nb = nb
        regs.nz = nz
        regs.seg_base, regs.seg_pitch, _ = segment_layout(nb, nz, b0_mod16)
        regs.mean = list(mean)
        regs.scale = list(scale)
        regs.thresh = list(thresh)
        return regs

    def writes(self):
        """(address, data) pairs that load these values"""
        pairs = [(ADDR_GEOMETRY, (self.nb & 0x7F) | ((self.nz & 0x3F) << 8))]
        pairs += [(ADDR_SEG_BASE + 4 * i, self.seg_base[i] & 0x1FFF) for i in range(HARMONICS)]
        pairs += [(ADDR_SEG_PITCH + 4 * i, self.seg_pitch[i] & 0xFF) for i in range(HARMONICS)]
        pairs += [(ADDR_MEAN + 4 * s, self.mean[s] & 0xFFFFF) for s in range(4)]
        pairs += [(ADDR_SCALE + 4 * s, self.scale[s] & 0xFFFF) for s in range(4)]
        pairs += [(ADDR_THRESH + 4 * s, self.thresh[s] & 0xFFFF) for s in range(4)]
        return pairs

    def write(self, address, data):
        if address == ADDR_GEOMETRY:
            self.nb = data & 0x7F
            self.nz = (data >> 8) & 0x3F
        elif ADDR_SEG_BASE <= address < ADDR_SEG_BASE + 64:
            self.seg_base[(address - ADDR_SEG_BASE) // 4] = data & 0x1FFF
        elif ADDR_SEG_PITCH <= address < ADDR_SEG_PITCH + 64:
            self.seg_pitch[(address - ADDR_SEG_PITCH) // 4] = data & 0xFF
        elif ADDR_MEAN <= address < ADDR_MEAN + 16:
            self.mean[(address - ADDR_MEAN) // 4] = data & 0xFFFFF
        elif ADDR_SCALE <= address < ADDR_SCALE + 16:
            self.scale[(address - ADDR_SCALE) // 4] = data & 0xFFFF
        elif ADDR_THRESH <= address < ADDR_THRESH + 16:
            self.thresh[(address - ADDR_THRESH) // 4] = signed(data, 16)


# Scores and entries

def stage_score(stage_sum, mean, scale):
    difference = stage_sum - mean
    product = difference * scale
    return max(-32768, min(32767, product >> 12))


def on_grid(stage, b, z):
    step = 16 // stage
    return b % step == 0 and z % step == 0


def harmonic_powers(memory, regs, b0, b, z):
    return [memory[power_index(regs, b0, b, z, h)] for h in range(1, HARMONICS + 1)]


def stage_sums(powers):
    sums = []
    for stage in STAGES:
        sums.append(sum(powers[:stage]))
    return sums


def judge(powers, regs, b, z):
    """Best passing (score, stage code) of one candidate, or None"""
    best = None
    for code, stage_sum in enumerate(stage_sums(powers)):
        if not on_grid(STAGES[code], b, z):
            continue
        score = stage_score(stage_sum, regs.mean[code], regs.scale[code])
        if score <= regs.thresh[code]:
            continue
        if best is None or score >= best[0]:
            best = (score, code)
    return best


def make_entry(score, stage_code, tag, b, z):
    return ((score & 0xFFFF) << 40) | (stage_code << 38) | ((tag & 0xFF) << 30) | ((b & 0x3FFFFF) << 8) | (z & 0xFF)


def entry_fields(entry):
    return {
        "score": signed(entry >> 40, 16),
        "stage": (entry >> 38) & 3,
        "tag": (entry >> 30) & 0xFF,
        "b": (entry >> 8) & 0x3FFFFF,
        "z": signed(entry, 8),
    }


def rank_key(entry):
    return (-signed(entry >> 40, 16), entry & ((1 << 40) - 1))


def rank(entries):
    return sorted(entries, key=rank_key)[:LIST_LENGTH]


def search_tile(memory, regs, b0, tag):
    """Ranked list of one slice for its resident tile"""
    entries = []
    for b, z in candidates(regs.nb, regs.nz, b0):
        best = judge(harmonic_powers(memory, regs, b0, b, z), regs, b, z)
        if best is not None:
            entries.append(make_entry(best[0], best[1], tag, b, z))
    return rank(entries)


def record(pass_tag, entry):
    return ((pass_tag & 0xFF) << 56) | entry


def trailer(pass_tag, members, count):
    return ((pass_tag & 0xFF) << 56) | ((members & 0xFF) << 48) | (count & 0x1F)


# Detector

class Slice:
    def __init__(self):
        self.memory = [0] * TILE_POWERS
        self.state = "empty"
        self.b0 = 0
        self.tag = 0


class Detector:
    """Untimed model: beats, register writes and passes in the order given"""

    def __init__(self):
        self.slices = [Slice() for _ in range(SLICES)]
        self.regs = SearchRegisters()
        self.open_slice = None
        self.open_beats = 0
        self.output = []
        self.pass_count = 0

    def reset(self):
        for unit in self.slices:
            unit.state = "empty"
        self.regs.reset()
        self.open_slice = None

    def run_bist(self):
        # March C- ends with w0 then r0
        for unit in self.slices:
            unit.memory = [0] * TILE_POWERS
            unit.state = "empty"
        self.open_slice = None

    def plane_beat(self, data, last=False, user=False, dest=0):
        if user:
            if self.open_slice is not None:
                self.slices[self.open_slice].state = "empty"
            unit = self.slices[dest]
            unit.b0 = data & 0x3FFFFF
            unit.tag = (data >> 24) & 0xFF
            if last:
                unit.state = "ready"
                self.open_slice = None
            else:
                unit.state = "loading"
                self.open_slice = dest
                self.open_beats = 0
            return
        if self.open_slice is None:
            return
        unit = self.slices[self.open_slice]
        if self.open_beats < TILE_BEATS:
            base = 16 * self.open_beats
            for k in range(16):
                unit.memory[base + k] = (data >> (16 * k)) & 0xFFFF
        self.open_beats += 1
        if last:
            unit.state = "ready"
            self.open_slice = None

    def send_tile(self, dest, b0, tag, powers):
        beats = tile_beats(b0, tag, powers)
        for j, data in enumerate(beats):
            self.plane_beat(data, last=(j == len(beats) - 1), user=(j == 0), dest=dest)

    def write(self, address, data):
        if address == ADDR_PASS_START:
            return self.pass_start(data & 0xFF, (data >> 8) & 0xFF)
        self.regs.write(address, data)
        return []

    def pass_start(self, mask, pass_tag):
        members = 0
        entries = []
        for k, unit in enumerate(self.slices):
            if mask >> k & 1 and unit.state == "ready":
                members |= 1 << k
                entries += search_tile(unit.memory, self.regs, unit.b0, unit.tag)
        beats = [(record(pass_tag, entry), 0) for entry in rank(entries)]
        beats.append((trailer(pass_tag, members, len(beats)), 1))
        self.output += beats
        self.pass_count += 1
        return beats

    def status(self):
        ready = sum(1 << k for k, unit in enumerate(self.slices) if unit.state == "ready")
        return ready


# Self-test

def check(condition, message):
    if not condition:
        raise AssertionError(message)
    print("  ok  %s" % message)


def self_test():
    print("hsd_model self-test")

    check([round_div(n, 16) for n in (8, 7, -8, -7, 24, -24)] == [1, 0, -1, 0, 2, -2],
          "rounding halves away from zero")

    _, _, reference = segment_layout(64, 7, 0)
    check(reference == 5896 and tile_beat_count(reference) == 369, "NB=64 NZ=7 tile is 5,896 powers, 369 beats")
    bases, pitches, wide = segment_layout(16, 42, 8)
    check(wide == 8110 and tile_beat_count(wide) == 507, "NB=16 NZ=42 b0=16k+8 tile is 8,110 powers, 507 beats")
    check(pitches[0] == 1 and pitches[15] == 16 and bases[1] == 7, "NB=16 layout widths and bases")
    _, _, other = segment_layout(16, 42, 0)
    check(other > TILE_POWERS, "NB=16 NZ=42 b0=16k does not fit the banks")

    # Compare tile reads with plane reads
    rng = random.Random(1)
    plane = [[rng.randrange(65536) for _ in range(400)] for _ in range(15)]
    regs = SearchRegisters.for_search(64, 7, 0, [0] * 4, [0] * 4, [0] * 4)
    for b0 in (0, 64, 128, 320):
        tile = cut_tile(plane, 7, b0, 64, 7)
        for b, z in ((b0, -7), (b0 + 63, 7), (b0 + 17, 3), (b0 + 40, -5)):
            got = harmonic_powers(tile, regs, b0, b, z)
            want = [plane[7 + round_div(h * z, 16)][round_div(h * b, 16)] for h in range(1, 17)]
            if got != want:
                raise AssertionError("tile read differs from plane at b0=%d (%d, %d)" % (b0, b, z))
    print("  ok  tile reads equal plane reads for four b0 values")

    # Check beat packing and bank mapping
    beats = tile_beats(0x2A5, 0x9C, list(range(40)))
    check(len(beats) == 4 and beats[0] == 0x9C0002A5 and (beats[2] >> 16) & 0xFFFF == 17,
          "header and beat packing")
    check(bank_location(4 * 13 + 2) == (5, 1, 2), "power 54 is bank 5 address 1 lane 2")

    # Check arithmetic corners
    check(stage_score(1048560, 0, 65535) == 32767, "positive saturation")
    check(stage_score(0, 1048575, 65535) == -32768, "negative saturation")
    check(stage_score(100, 101, 4096) == -1 and stage_score(100, 101, 1) == -1, "shift rounds toward minus infinity")
    check(stage_score(5000, 1000, 2048) == 2000, "12 fraction bits of scale")

    # Check stage choice
    regs = SearchRegisters.for_search(1, 0, 0, [0] * 4, [4096] * 4, [-32768] * 4)
    check(judge([0] * 16, regs, 0, 0) == (0, 3), "equal scores take the larger stage")
    check(judge([0] * 16, regs, 1, 0) == (0, 3), "off-grid candidate has stage 16 only")
    check(judge([10, 10] + [0] * 14, regs, 8, 0) == (20, 3), "stage 2 loses to stage 16 on a tie")
    check(judge([10, 10] + [0] * 14, regs, 8, 1) == (20, 3), "z=1 is off the stage-2 grid")
    regs.thresh = [19, 32767, 32767, 32767]
    check(judge([10, 10] + [0] * 14, regs, 8, -8) == (20, 0), "negative z on the stage-2 grid")
    check(judge([10, 10] + [0] * 14, regs, 4, 0) is None, "b=4 is off the stage-2 grid")

    # Check ranking order and ties
    entries = [make_entry(5, 3, 2, 10, -1), make_entry(5, 3, 2, 10, 1), make_entry(5, 0, 7, 0, 0),
               make_entry(7, 3, 9, 99, 0), make_entry(-3, 3, 0, 0, 0)]
    ordered = rank(entries)
    check([entry_fields(e)["score"] for e in ordered] == [7, 5, 5, 5, -3], "scores descending")
    check(ordered[1] == entries[2] and ordered[2] == entries[1] and ordered[3] == entries[0],
          "ties by key, z as unsigned byte")
    check(len(rank([make_entry(1, 3, 0, b, 0) for b in range(40)])) == 16, "list keeps 16")

    # Run passes on the detector
    detector = Detector()
    beats = detector.pass_start(0x30, 0x11)
    check(beats == [(trailer(0x11, 0, 0), 1)], "pass without members sends one trailer")
    powers = [0] * 5896
    regs = SearchRegisters.for_search(64, 7, 0, [0] * 4, [4096] * 4, [50, 100, 200, 400])
    for address, data in regs.writes():
        detector.write(address, data)
    check(detector.regs.seg_pitch == regs.seg_pitch and detector.regs.thresh[3] == 400, "register decode")
    plane = [[0] * 200 for _ in range(15)]
    for h in range(1, 17):
        plane[7 + round_div(h * 3, 16)][round_div(h * 100, 16)] += 1000
    detector.send_tile(2, 64, 0x5A, cut_tile(plane, 7, 64, 64, 7))
    detector.plane_beat(0, last=True)
    check(detector.status() == 0x04, "tile makes its slice ready, stray beat ignored")
    beats = detector.write(ADDR_PASS_START, 0x2206)
    top = entry_fields(beats[0][0])
    check(top["b"] == 100 and top["z"] == 3 and top["stage"] == 3 and top["score"] == 16000 and top["tag"] == 0x5A,
          "injected source ranks first")
    check(beats[-1] == (trailer(0x22, 0x04, len(beats) - 1), 1) and beats[0][0] >> 56 == 0x22,
          "records carry the pass tag, trailer counts them")
    detector.plane_beat(0x03000040, user=True, dest=2)
    check(detector.status() == 0, "header empties the slice")
    check(detector.write(ADDR_PASS_START, 0x2304)[0] == (trailer(0x23, 0, 0), 1), "loading slice is not a member")
    detector.plane_beat(0x03000040, user=True, last=True, dest=2)
    again = detector.write(ADDR_PASS_START, 0x2404)
    retagged = [(entry & ~(0xFF << 30)) | (3 << 30) for entry in (beat[0] & ((1 << 56) - 1) for beat in beats[:-1])]
    check([beat[0] & ((1 << 56) - 1) for beat in again[:-1]] == retagged,
          "empty header keeps the bank contents")

    # Check reset and BIST effects
    kept = list(detector.slices[2].memory)
    detector.reset()
    check(detector.status() == 0 and detector.regs.nb == 0, "rst_n empties slices and clears registers")
    check(detector.slices[2].memory == kept and any(kept), "banks keep their contents over rst_n")
    detector.run_bist()
    check(detector.status() == 0 and not any(detector.slices[2].memory), "BIST empties slices and leaves zeros")

    print("hsd_model self-test passed")


if __name__ == "__main__":
    try:
        self_test()
    except AssertionError as error:
        print("FAIL: %s" % error)
        sys.exit(1)

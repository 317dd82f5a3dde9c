# Gather and input throughput model

import argparse
import sys

import hsd_model as hsd

BANKS = 8


def candidate_words(nb, nz, b0, pitch=0):
    """Word index of each harmonic for every candidate, in search order"""
    bases, pitches, total = hsd.segment_layout(nb, nz, b0 % 16)
    if pitch:
        # Pad every row to the given pitch, as a register setting can
        pitches = [max(width, pitch) for width in pitches]
        bases = [sum(pitches[i] * hsd.segment_rows(i + 1, nz) for i in range(h)) for h in range(hsd.HARMONICS)]
        total = bases[-1] + pitches[-1] * hsd.segment_rows(hsd.HARMONICS, nz)
    if total > hsd.TILE_POWERS:
        raise ValueError("tile NB=%d NZ=%d b0=%d needs %d powers" % (nb, nz, b0, total))
    regs = hsd.SearchRegisters()
    regs.nb, regs.nz, regs.seg_base, regs.seg_pitch = nb, nz, bases, pitches
    words = []
    for b, z in hsd.candidates(nb, nz, b0):
        words.append([hsd.power_index(regs, b0, b, z, h) // 4 for h in range(1, hsd.HARMONICS + 1)])
    return words, total


def gather(words, lanes, window):
    """Cycle-by-cycle gather of one tile; returns (cycles, bank reads, candidates)"""
    count = len(words)
    owned = [list(range(lane + 1, hsd.HARMONICS + 1, lanes)) for lane in range(lanes)]
    sequence_length = [len(harmonics) * count for harmonics in owned]
    position = [0] * lanes
    word_register = [[-1] * len(harmonics) for harmonics in owned]
    obtained = [0] * count
    finished_cycle = [0] * count
    retired = 0
    reads = 0
    last_grant = -1
    cycle = 0

    while retired < count:
        # Retire the oldest complete candidate, one a cycle
        limit = retired + window
        if obtained[retired] == hsd.HARMONICS and finished_cycle[retired] < cycle:
            retired += 1

        # Reuse words in the lane, collect bank requests
        bids = {}
        for lane in range(lanes):
            step = position[lane]
            if step >= sequence_length[lane]:
                continue
            per_candidate = len(owned[lane])
            candidate, slot = divmod(step, per_candidate)
            if candidate >= limit:
                continue
            word = words[candidate][owned[lane][slot] - 1]
            if word_register[lane][slot] == word:
                position[lane] += 1
                obtained[candidate] += 1
                finished_cycle[candidate] = max(finished_cycle[candidate], cycle)
                continue
            bank = word % BANKS
            bid = (candidate, lane, slot, word)
            if bank not in bids or bid < bids[bank]:
                bids[bank] = bid

        # Grant oldest candidate, then lowest lane
        for candidate, lane, slot, word in bids.values():
            word_register[lane][slot] = word
            position[lane] += 1
            obtained[candidate] += 1
            finished_cycle[candidate] = cycle + 1
            reads += 1
            last_grant = cycle

        cycle += 1

    return last_grant + 1, reads, count


def load_writes(total_powers):
    """Bank writes of one tile, four words of one beat a cycle"""
    writes = 0
    for beat in range(hsd.tile_beat_count(total_powers)):
        banks = {(4 * beat + k) % BANKS for k in range(4)}
        if len(banks) != 4:
            raise AssertionError("beat %d writes a bank twice" % beat)
        writes += len(banks)
    return writes


def input_bound(tile_beats, gather_cycles, count, start_cycles, drain_cycles, rounds, slices=hsd.SLICES):
    """Cycles per candidate of one slice with every slice fed through the one input"""
    input_free = 0
    slice_free = [0] * slices
    header_accepted = []
    for tile in range(rounds * slices):
        index = tile % slices
        load_start = max(input_free, slice_free[index])
        header_accepted.append(load_start)
        input_free = load_start + tile_beats
        slice_free[index] = input_free + start_cycles + gather_cycles + drain_cycles

    # Measure from the second round to the last, as the workload run does
    first = slices
    last = (rounds - 1) * slices
    round_cycles = (header_accepted[last] - header_accepted[first]) * slices / (last - first)
    return round_cycles / count, round_cycles


def main():
    parser = argparse.ArgumentParser(description="gather and input throughput of one slice")
    parser.add_argument("--lanes", type=int, nargs="+", default=[4, 5, 6, 7, 8])
    parser.add_argument("--window", type=int, default=4, help="candidates in flight per slice")
    parser.add_argument("--start-cycles", type=int, default=8, help="tlast accepted to first gather cycle")
    parser.add_argument("--drain-cycles", type=int, default=28, help="last grant to slice not busy")
    parser.add_argument("--rounds", type=int, default=10)
    args = parser.parse_args()

    tiles = [("reference", 64, 7, 0, 0), ("workload", 16, 42, 8, 0), ("densest", 1, 63, 0, 4)]
    print("gather_model: window %d, start %d, drain %d cycles" % (args.window, args.start_cycles, args.drain_cycles))
    rows = []
    for name, nb, nz, b0, pitch in tiles:
        words, total = candidate_words(nb, nz, b0, pitch)
        beats = hsd.tile_beat_count(total) + 1
        writes = load_writes(total)
        print("tile %s: NB=%d NZ=%d b0 mod 16=%d%s, %d candidates, %d powers, %d beats with header, "
              "input floor %.3f cycles per candidate"
              % (name, nb, nz, b0 % 16, ", rows padded to %d" % pitch if pitch else "", len(words), total, beats,
                 hsd.SLICES * beats / len(words)))
        for lanes in args.lanes:
            cycles, reads, count = gather(words, lanes, args.window)
            rate = cycles / count
            target = 1.5 * 16 / lanes
            loaded, round_cycles = input_bound(beats, cycles, count, args.start_cycles, args.drain_cycles,
                                               args.rounds)
            access = 100.0 * reads / (cycles * BANKS)
            chip = 100.0 * (reads + writes) / (round_cycles * BANKS)
            rows.append((name, lanes, rate, target, loaded, access, chip))

    print()
    print("%-10s %5s %9s %8s %9s %9s %7s %7s" % ("tile", "lanes", "gather", "target", "ratio", "input", "access",
                                                "chip"))
    for name, lanes, rate, target, loaded, access, chip in rows:
        print("%-10s %5d %9.3f %8.3f %9.3f %9.3f %6.1f%% %6.1f%%"
              % (name, lanes, rate, target, rate * lanes / 16, loaded, access, chip))
    print()
    print("gather = gather_cycles_per_candidate, ratio = gather x lanes / 16 (limit 1.5),")
    print("input = input_cycles_per_candidate, access = bank reads of a gathering slice,")
    print("chip = bank reads and writes of all slices in the sustained workload; a loading slice writes 50%")

    failed = [row for row in rows if row[0] != "densest" and row[2] > row[3]]
    if failed:
        print("gather_model: %d rows over 1.5 x 16/lanes" % len(failed))
        sys.exit(1)
    print("gather_model: done")


if __name__ == "__main__":
    main()

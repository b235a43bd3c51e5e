#!/usr/bin/env python3
import argparse
import os
import random
import sys

PIXELS = 32
CENTROIDS = 8
RECORD_HEX_DIGITS = 80


# PALETTE REFERENCE

def channels(pixel):
    return (pixel >> 16) & 0xFF, (pixel >> 8) & 0xFF, pixel & 0xFF


def distance(a, b):
    return sum(abs(x - y) for x, y in zip(channels(a), channels(b)))


def nearest(pixel, centroids):
    best = 0
    for j in range(1, CENTROIDS):
        if distance(pixel, centroids[j]) < distance(pixel, centroids[best]):
            best = j
    return best


def update(pixels, indices, centroids):
    result = list(centroids)
    for j in range(CENTROIDS):
        members = [p for p, i in zip(pixels, indices) if i == j]
        count = len(members)
        if count == 0:
            continue
        rounded = []
        for ch in range(3):
            total = sum(channels(p)[ch] for p in members)
            rounded.append((2 * total + count) // (2 * count))
        result[j] = (rounded[0] << 16) | (rounded[1] << 8) | rounded[2]
    return result


def residual_width(value):
    if value == 0:
        return 0
    if value > 0:
        return value.bit_length() + 1
    return (-value - 1).bit_length() + 1


def palette(pixels):
    """Return the centroids, the second pass's indices, W and the steps in between."""
    seeds = [pixels[4 * j] for j in range(CENTROIDS)]
    first = [nearest(p, seeds) for p in pixels]
    middle = update(pixels, first, seeds)
    second = [nearest(p, middle) for p in pixels]
    final = update(pixels, second, middle)
    width = 0
    for p, i in zip(pixels, second):
        for x, y in zip(channels(p), channels(final[i])):
            width = max(width, residual_width(x - y))
    return {"centroids": final, "indices": second, "width": width,
            "first": first, "middle": middle, "seeds": seeds}


def record(pixels, slot):
    result = palette(pixels)
    value = 0
    for j, centroid in enumerate(result["centroids"]):
        value |= centroid << (24 * j)
    for p, index in enumerate(result["indices"]):
        value |= index << (192 + 3 * p)
    value |= result["width"] << 288
    value |= slot << 292
    return value


# CASE PROPERTIES

def has_empty_cluster(pixels):
    result = palette(pixels)
    return any(i not in result["first"] for i in range(CENTROIDS)) or \
        any(i not in result["indices"] for i in range(CENTROIDS))


def has_real_tie(pixels):
    """A pixel at equal distance from two centroids of different values."""
    result = palette(pixels)
    for centroids in (result["seeds"], result["middle"]):
        for p in pixels:
            d = [distance(p, c) for c in centroids]
            low = min(d)
            tied = {centroids[j] for j in range(CENTROIDS) if d[j] == low}
            if len(tied) > 1:
                return True
    return False


def moves_in_second_pass(pixels):
    """A pixel changes cluster in pass 2, and a fresh argmin after update 2 would differ from it."""
    result = palette(pixels)
    changed = result["first"] != result["indices"]
    fresh = [nearest(p, result["centroids"]) for p in pixels]
    return changed and fresh != result["indices"]


# GENERATORS

def random_pixel(rng):
    return rng.getrandbits(24)


def near(rng, centre, spread):
    parts = []
    for x in channels(centre):
        parts.append(min(255, max(0, x + rng.randint(-spread, spread))))
    return (parts[0] << 16) | (parts[1] << 8) | parts[2]


def block_random(rng):
    return [random_pixel(rng) for _ in range(PIXELS)]


def block_identical(rng):
    return [random_pixel(rng)] * PIXELS


def block_two_colour(rng):
    colours = [random_pixel(rng), random_pixel(rng)]
    return [colours[rng.getrandbits(1)] for _ in range(PIXELS)]


def block_few_colours(rng):
    colours = [random_pixel(rng) for _ in range(rng.randint(2, 5))]
    return [rng.choice(colours) for _ in range(PIXELS)]


def block_clustered(rng):
    centres = [random_pixel(rng) for _ in range(rng.randint(2, 10))]
    spread = rng.choice([2, 8, 24, 60])
    return [near(rng, rng.choice(centres), spread) for _ in range(PIXELS)]


def block_extremes(rng):
    levels = [0, 255, rng.randint(0, 255)]
    pixels = []
    for _ in range(PIXELS):
        parts = [rng.choice(levels) for _ in range(3)]
        pixels.append((parts[0] << 16) | (parts[1] << 8) | parts[2])
    return pixels


def block_small_range(rng):
    top = rng.choice([1, 2, 3])
    pixels = []
    for _ in range(PIXELS):
        parts = [rng.randint(0, top) for _ in range(3)]
        pixels.append((parts[0] << 16) | (parts[1] << 8) | parts[2])
    return pixels


def block_padded(rng):
    kept = rng.randint(1, 31)
    return [random_pixel(rng) for _ in range(kept)] + [0] * (PIXELS - kept)


def block_gradient(rng):
    base = channels(random_pixel(rng))
    steps = [rng.randint(-6, 6) for _ in range(6)]
    pixels = []
    for p in range(PIXELS):
        column = p % 8
        row = p // 8
        parts = [min(255, max(0, base[c] + steps[c] * column + steps[c + 3] * row)) for c in range(3)]
        pixels.append((parts[0] << 16) | (parts[1] << 8) | parts[2])
    return pixels


def search(rng, maker, accept, tries=20000):
    for _ in range(tries):
        pixels = maker(rng)
        if accept(pixels):
            return pixels
    raise RuntimeError("no block found for " + accept.__name__)


def widest(pixels):
    return palette(pixels)["width"] == 9


def kinds(rng):
    """Every kind of block that the testbench sends, in turn."""
    return [
        ("random", lambda: block_random(rng)),
        ("identical", lambda: block_identical(rng)),
        ("two_colour", lambda: block_two_colour(rng)),
        ("empty_clusters", lambda: search(rng, block_few_colours, has_empty_cluster)),
        ("widest", lambda: search(rng, block_extremes, widest)),
        ("ties", lambda: search(rng, block_small_range, has_real_tie)),
        ("second_pass_moves", lambda: search(rng, block_clustered, moves_in_second_pass)),
        ("clustered", lambda: block_clustered(rng)),
        ("padded", lambda: block_padded(rng)),
        ("gradient", lambda: block_gradient(rng)),
    ]


# FILES

def write_blocks(folder, count, seed):
    rng = random.Random(seed)
    makers = kinds(rng)
    tally = {name: 0 for name, _ in makers}
    with open(os.path.join(folder, "pixels.hex"), "w") as pixel_file, \
            open(os.path.join(folder, "records.hex"), "w") as record_file:
        for block in range(count):
            name, maker = makers[block % len(makers)]
            pixels = maker()
            slot = rng.getrandbits(4)
            tally[name] += 1
            for pixel in pixels:
                pixel_file.write("%06x\n" % pixel)
            record_file.write("%0*x\n" % (RECORD_HEX_DIGITS, record(pixels, slot)))
    return tally


def write_divisions(folder):
    """Every (sum, count) that a cluster can reach, with floor((2s + c) / (2c))."""
    lines = 0
    with open(os.path.join(folder, "divisions.hex"), "w") as handle:
        for count in range(1, PIXELS + 1):
            for total in range(255 * count + 1):
                quotient = (2 * total + count) // (2 * count)
                handle.write("%07x\n" % ((total << 14) | (count << 8) | quotient))
                lines += 1
    return lines


# SELF CHECKS

def check_known_cases():
    assert [residual_width(v) for v in (0, -1, 1, -2, 127, 128, -128, -129, 255, -255)] == \
        [0, 1, 2, 2, 8, 9, 8, 9, 9, 9]
    # halves round up, thirds round to the nearest
    assert update([0, 1], [0, 0], [7] * CENTROIDS)[0] == 1
    assert update([0, 0, 1], [0, 0, 0], [7] * CENTROIDS)[0] == 0
    assert update([0, 1], [0, 0], [7] * CENTROIDS)[1] == 7
    # a tie goes to the lower index
    assert nearest(5, [0, 10] + [255] * 6) == 0
    assert palette([0x102030] * PIXELS)["width"] == 0


def compare_with_model(count, seed):
    """Check this reference against the project's model where it is present."""
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    sys.path.insert(0, root)
    try:
        from model import fbc_model
    except ImportError:
        return None
    rng = random.Random(seed)
    makers = kinds(rng)
    for block in range(count):
        pixels = makers[block % len(makers)][1]()
        ours = palette(pixels)
        theirs = fbc_model.palette(pixels)
        if (list(theirs[0]), list(theirs[1]), theirs[3]) != \
                (ours["centroids"], ours["indices"], ours["width"]):
            raise SystemExit("model differs on block %d: %s" % (block, pixels))
    return count


def main():
    parser = argparse.ArgumentParser(description="Blocks and expected records for the palette engine testbench.")
    parser.add_argument("--out", required=True, help="folder for the case files")
    parser.add_argument("--blocks", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--divisions", action="store_true", help="also write every division")
    parser.add_argument("--model", action="store_true", help="compare with model/fbc_model.py")
    args = parser.parse_args()
    check_known_cases()
    os.makedirs(args.out, exist_ok=True)
    tally = write_blocks(args.out, args.blocks, args.seed)
    print("blocks %d: %s" % (args.blocks, ", ".join("%s %d" % item for item in tally.items())))
    if args.divisions:
        print("divisions %d" % write_divisions(args.out))
    if args.model:
        checked = compare_with_model(args.blocks, args.seed)
        if checked is None:
            raise SystemExit("model/fbc_model.py not found")
        print("model agrees on %d blocks" % checked)


if __name__ == "__main__":
    main()

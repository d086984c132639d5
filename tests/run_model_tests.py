"""Model round trip through zstd -d"""

import os
import random
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import gen_cases as gc
import zenc_model as zm


def decompress(data):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "frame.zst")
        with open(path, "wb") as handle:
            handle.write(data)
        result = subprocess.run(["zstd", "-d", "-c", "-q", path], capture_output=True)
        if result.returncode != 0:
            raise RuntimeError(result.stderr.decode().strip())
        return result.stdout


def round_trip(name, source, rng, allow_matches=True, config=None):
    """Encodes a source as one frame and checks that zstd gives it back"""
    blocks = gc.blocks_from_source(rng, source, allow_matches=allow_matches)
    encoder = zm.Encoder(config)
    output = bytearray()
    modes = []
    for literals, sequences, last, original in blocks:
        declined, _ = zm.intake(literals, sequences)
        if declined:
            literals, sequences = original, []
        _, region = zm.sequence_bound(sequences)
        plan = encoder.build(literals, sequences, last)
        output += encoder.encode(plan, region)
        modes.append((declined, plan["emitted_block_type"], plan["emitted_literal_mode"],
                       tuple(value[0] for value in plan["tables"].values())))
    result = decompress(zm.frame(bytes(output)))
    if result != source:
        raise AssertionError("%s: output differs from source" % name)
    return len(output), modes


def main():
    rng = random.Random(1)
    passed = 0
    failed = 0
    sources = [
        ("text", gc.text_source(rng, 20000), True),
        ("text-literals", gc.text_source(rng, 9000), False),
        ("skewed", gc.skewed_source(rng, 12000, list(range(40, 120))), False),
        ("skewed-wide", gc.skewed_source(rng, 12000, list(range(256))), False),
        ("binary", gc.binary_source(rng, 9000), True),
        ("run", b"a" * 5000, False),
        ("run-matched", b"z" * 9000, True),
        ("empty", b"", False),
        ("tiny", b"ab", False),
        ("two-symbols", bytes(rng.choice(b"xy") for _ in range(3000)), False),
        ("mixed", gc.text_source(rng, 6000) + gc.binary_source(rng, 3000) + b"q" * 3000, True),
        ("tag-wrap", gc.tag_wrap_source(), False),
    ]
    for seed in range(12):
        local = random.Random(100 + seed)
        size = local.randint(1, 14000)
        sources.append(("random-%d" % seed, gc.text_source(local, size), local.random() < 0.7))
        alphabet = local.sample(range(256), local.randint(2, 256))
        sources.append(("skew-%d" % seed, gc.skewed_source(local, size, alphabet), local.random() < 0.5))
    for name, source, matches in sources:
        try:
            size, modes = round_trip(name, source, random.Random(7), matches)
            print("PASS %-16s %6d -> %6d bytes %s" % (name, len(source), size, modes[:3]))
            passed += 1
        except Exception as error:
            print("FAIL %-16s %s" % (name, error))
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

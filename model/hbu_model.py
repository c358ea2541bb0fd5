#!/usr/bin/env python3
# Sutlej-HBU reference model

import argparse
import random
import sys
from pathlib import Path

# Field layouts as (least significant bit, width)
STATE = (0, 512)
T_MAX = (224, 32)
CANDIDATE = (512, 128)
CANDIDATE_T = (512, 32)
CANDIDATE_HIT = (544, 32)
MATERIAL = (640, 16)
TAG = (656, 12)
FLAGS = (668, 4)
INTAKE_WIDTH = 672

COMMIT_T = (512, 32)
COMMIT_HIT = (544, 32)
RESUME_TAG = (576, 12)
RESUME_VERDICT = (588, 2)
RESUME_WIDTH = 590

BEAT_COUNT = (16, 6)
BEAT_MATERIAL = (0, 16)
BEAT_CANDIDATE = (0, 128)
BEAT_LANE = (128, 5)
BEAT_LAST = (133, 1)
BEAT_BATCH = (134, 6)
BEAT_GENERATION = (140, 1)
BEAT_KIND = (143, 1)
BEAT_WIDTH = 144

VERDICT_BATCH = (0, 6)
VERDICT_GENERATION = (6, 1)
VERDICT_MASK = (8, 32)
VERDICT_CODES = (40, 64)
VERDICT_WIDTH = 104

IGNORE = 0
ACCEPT = 1
TERMINATE = 2
RESERVED = 3
END_ON_FIRST_HIT = 1

# Pool of rays that the bench draws from
POOL_SIZE = 512
SEED = 20261
WORKLOAD_WEIGHTS = (10, 7, 5, 4, 3, 2, 1, 1)
CASES = ("rays.hex", "resume.hex", "beats.hex", "verdicts.hex")


def get(word, field):
    lsb, width = field
    return (word >> lsb) & ((1 << width) - 1)


def put(word, field, value):
    lsb, width = field
    mask = ((1 << width) - 1) << lsb
    if value >> width:
        raise ValueError(f"value {value:#x} does not fit {width} bits")
    return (word & ~mask) | (value << lsb)


def pack(fields):
    word = 0
    for field, value in fields:
        word = put(word, field, value)
    return word


# Intake payload
def pack_intake(state, candidate, material, tag, flags):
    return pack([(STATE, state), (CANDIDATE, candidate), (MATERIAL, material),
                 (TAG, tag), (FLAGS, flags)])


def unpack_intake(word):
    return {"state": get(word, STATE), "candidate": get(word, CANDIDATE),
            "material": get(word, MATERIAL), "tag": get(word, TAG),
            "flags": get(word, FLAGS)}


# Resume payload
def pack_resume(state, commit_t, commit_hit, tag, verdict):
    return pack([(STATE, state), (COMMIT_T, commit_t), (COMMIT_HIT, commit_hit),
                 (RESUME_TAG, tag), (RESUME_VERDICT, verdict)])


def unpack_resume(word):
    return {"state": get(word, STATE), "commit_t": get(word, COMMIT_T),
            "commit_hit": get(word, COMMIT_HIT), "tag": get(word, RESUME_TAG),
            "verdict": get(word, RESUME_VERDICT)}


# Dispatch beats
def pack_header(batch, generation, material, count):
    if not 1 <= count <= 32:
        raise ValueError(f"lane count {count} outside 1 to 32")
    return pack([(BEAT_MATERIAL, material), (BEAT_COUNT, count), (BEAT_BATCH, batch),
                 (BEAT_GENERATION, generation), (BEAT_KIND, 0)])


def pack_lane(batch, generation, lane, last, candidate):
    return pack([(BEAT_CANDIDATE, candidate), (BEAT_LANE, lane), (BEAT_LAST, last),
                 (BEAT_BATCH, batch), (BEAT_GENERATION, generation), (BEAT_KIND, 1)])


def unpack_beat(word):
    beat = {"kind": get(word, BEAT_KIND), "batch": get(word, BEAT_BATCH),
            "generation": get(word, BEAT_GENERATION)}
    if beat["kind"]:
        beat.update(lane=get(word, BEAT_LANE), last=get(word, BEAT_LAST),
                    candidate=get(word, BEAT_CANDIDATE))
    else:
        beat.update(count=get(word, BEAT_COUNT), material=get(word, BEAT_MATERIAL))
    return beat


# Verdict payload
def pack_verdict(batch, generation, mask, codes):
    return pack([(VERDICT_BATCH, batch), (VERDICT_GENERATION, generation),
                 (VERDICT_MASK, mask), (VERDICT_CODES, codes)])


def unpack_verdict(word):
    return {"batch": get(word, VERDICT_BATCH), "generation": get(word, VERDICT_GENERATION),
            "mask": get(word, VERDICT_MASK), "codes": get(word, VERDICT_CODES)}


def lane_code(codes, lane):
    return (codes >> (2 * lane)) & 3


# Resume merge
def returned_verdict(code, flags):
    if code == RESERVED:
        return IGNORE
    if code == ACCEPT and flags & END_ON_FIRST_HIT:
        return TERMINATE
    return code


def merge(intake_word, code):
    ray = unpack_intake(intake_word)
    verdict = returned_verdict(code, ray["flags"])
    state = ray["state"]
    commit_t = 0
    commit_hit = 0
    if verdict in (ACCEPT, TERMINATE):
        commit_t = get(intake_word, CANDIDATE_T)
        commit_hit = get(intake_word, CANDIDATE_HIT)
        state = put(state, T_MAX, commit_t)
    return pack_resume(state, commit_t, commit_hit, ray["tag"], verdict)


# Ray pool
def make_pool(rng):
    materials = rng.sample(range(0x0100, 0x8000), len(WORKLOAD_WEIGHTS))
    tags = rng.sample(range(1 << 12), POOL_SIZE)
    hits = rng.sample(range(1, 1 << 32), POOL_SIZE)
    pool = []
    for index in range(POOL_SIZE):
        state = rng.getrandbits(512)
        candidate = pack([((0, 32), rng.getrandbits(32)), ((32, 32), hits[index]),
                          ((64, 64), rng.getrandbits(64))])
        material = rng.choices(materials, WORKLOAD_WEIGHTS)[0]
        flags = rng.getrandbits(3) << 1
        if rng.random() < 0.3:
            flags |= END_ON_FIRST_HIT
        pool.append(pack_intake(state, candidate, material, tags[index], flags))
    return pool


def make_beats(rng):
    beats = []
    for index in range(32):
        batch = rng.getrandbits(6)
        generation = rng.getrandbits(1)
        if index % 2:
            lane = rng.getrandbits(5)
            last = rng.getrandbits(1)
            candidate = rng.getrandbits(128)
            word = pack_lane(batch, generation, lane, last, candidate)
            beats.append((1, batch, generation, lane, last, 0, 0, candidate, word))
        else:
            count = rng.randint(1, 32)
            material = rng.getrandbits(16)
            word = pack_header(batch, generation, material, count)
            beats.append((0, batch, generation, 0, 0, count, material, 0, word))
    return beats


def make_verdicts(rng):
    verdicts = []
    for _ in range(32):
        batch = rng.getrandbits(6)
        generation = rng.getrandbits(1)
        mask = rng.getrandbits(32)
        codes = rng.getrandbits(64)
        verdicts.append((batch, generation, mask, codes, pack_verdict(batch, generation, mask, codes)))
    return verdicts


def hex_word(value, width):
    return f"{value:0{(width + 3) // 4}x}"


def header(what):
    return f"// {what}, generated by model/hbu_model.py (seed {SEED}); regenerate with make cases\n"


def render():
    rng = random.Random(SEED)
    pool = make_pool(rng)
    files = {}

    # Rays, one intake payload a line
    lines = [header(f"{POOL_SIZE} intake payloads")]
    lines += [hex_word(word, INTAKE_WIDTH) + "\n" for word in pool]
    files["rays.hex"] = "".join(lines)

    # Expected resume payload of ray n for code c on line 4n+c
    lines = [header("expected resume payloads, ray n with verdict code c on line 4n+c")]
    for word in pool:
        lines += [hex_word(merge(word, code), RESUME_WIDTH) + "\n" for code in range(4)]
    files["resume.hex"] = "".join(lines)

    # Beat vectors: kind, batch, generation, lane, last, count (8 bits each), material,
    # candidate, packed beat
    lines = [header("dispatch beat fields and packed beats")]
    for kind, batch, generation, lane, last, count, material, candidate, word in make_beats(rng):
        small = pack([((40, 8), kind), ((32, 8), batch), ((24, 8), generation),
                      ((16, 8), lane), ((8, 8), last), ((0, 8), count)])
        lines.append(hex_word(small, 48) + hex_word(material, 16) + hex_word(candidate, 128)
                     + hex_word(word, BEAT_WIDTH) + "\n")
    files["beats.hex"] = "".join(lines)

    # Verdict vectors: batch, generation (8 bits each), mask, codes, packed verdict
    lines = [header("verdict fields and packed verdicts")]
    for batch, generation, mask, codes, word in make_verdicts(rng):
        lines.append(hex_word(batch, 8) + hex_word(generation, 8) + hex_word(mask, 32)
                     + hex_word(codes, 64) + hex_word(word, 112) + "\n")
    files["verdicts.hex"] = "".join(lines)
    return files


# Model checks
def self_check():
    ray = pack_intake(state=put(0, T_MAX, 0x11111111), candidate=pack([((0, 32), 0x22222222),
                      ((32, 32), 0x33333333)]), material=7, tag=0xABC, flags=0)
    expected = {
        IGNORE: pack_resume(put(0, T_MAX, 0x11111111), 0, 0, 0xABC, IGNORE),
        ACCEPT: pack_resume(put(0, T_MAX, 0x22222222), 0x22222222, 0x33333333, 0xABC, ACCEPT),
        TERMINATE: pack_resume(put(0, T_MAX, 0x22222222), 0x22222222, 0x33333333, 0xABC, TERMINATE),
        RESERVED: pack_resume(put(0, T_MAX, 0x11111111), 0, 0, 0xABC, IGNORE),
    }
    for code, word in expected.items():
        if merge(ray, code) != word:
            return f"merge of code {code} differs"
    first_hit = put(ray, FLAGS, END_ON_FIRST_HIT | 0b1110)
    if unpack_resume(merge(first_hit, ACCEPT))["verdict"] != TERMINATE:
        return "end_on_first_hit does not turn accept into terminate"
    if merge(first_hit, IGNORE) != expected[IGNORE]:
        return "reserved ray flags change the resume payload"
    beat = unpack_beat(pack_lane(63, 1, 31, 1, (1 << 128) - 1))
    if (beat["kind"], beat["batch"], beat["lane"], beat["last"]) != (1, 63, 31, 1):
        return "lane beat round trip differs"
    beat = unpack_beat(pack_header(5, 1, 0xFFFF, 32))
    if (beat["kind"], beat["count"], beat["material"]) != (0, 32, 0xFFFF):
        return "header beat round trip differs"
    verdict = unpack_verdict(pack_verdict(33, 1, 0x80000001, 3 << 62))
    if (verdict["mask"], lane_code(verdict["codes"], 31)) != (0x80000001, 3):
        return "verdict round trip differs"
    if pack_verdict(0, 0, 0, 0) >> VERDICT_WIDTH or pack_resume(0, 0, 0, 0, 3) >> RESUME_WIDTH:
        return "payload wider than its port"
    return None


def generate(folder):
    folder.mkdir(parents=True, exist_ok=True)
    for name, text in render().items():
        (folder / name).write_text(text)
        print(f"wrote {folder / name}")


def compare(folder):
    failures = 0
    for name, text in render().items():
        path = folder / name
        if not path.exists():
            print(f"FAIL {path}: missing")
            failures += 1
        elif path.read_text() != text:
            print(f"FAIL {path}: differs from a fresh generation")
            failures += 1
        else:
            print(f"ok   {path}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Sutlej-HBU reference model")
    parser.add_argument("action", choices=["generate", "check"])
    parser.add_argument("folder", type=Path, nargs="?", default=Path("tests/cases"))
    arguments = parser.parse_args()

    # Check the model against its own rules first
    problem = self_check()
    if problem:
        print(f"FAIL model: {problem}")
        return 1
    print("ok   model rules")

    if arguments.action == "generate":
        generate(arguments.folder)
        return 0
    return 1 if compare(arguments.folder) else 0


if __name__ == "__main__":
    sys.exit(main())

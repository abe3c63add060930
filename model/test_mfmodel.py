# ==========================================================================
# test_mfmodel.py : hand-worked checks of the reference model
# ==========================================================================

import random

from mfmodel import Config, Record, decode_record, encode_record, hash_word, run_job

NO_REPEATS = dict(rep0=8191, rep1=8191, rep2=8191)


def records_by_position(result):
    return {r.position: r.pairs for r in result.records if not r.end}


def steps_at(data, config, position, compare_bytes=16, candidates=None):
    trace = []
    run_job(data, config, compare_bytes=compare_bytes, trace=trace)
    return sum(1 for p, candidate, _, _ in trace
               if p == position and (candidates is None or candidate in candidates))


# --------------------------------------------------------------------------
# Hash and insertion
# --------------------------------------------------------------------------

def test_hash_values():
    assert hash_word(b"\x00\x00\x00\x00", 0) == 0
    assert hash_word(b"\x01\x00\x00\x00", 0) == 0x278
    assert hash_word(b"\x00\x00\x00\x01", 0) == 0x2C4
    assert hash_word(b"xx\x01\x00\x00\x00", 2) == 0x278


def test_job_shorter_than_four_bytes():
    for size in range(4):
        result = run_job(b"a" * size, Config())
        assert result.steps == 0
        assert result.records == [Record(position=size, end=True)]


def test_last_three_positions_not_inserted():
    # p = 4 hits rep1 = 4 after a failed rep0; positions 5 to 7 are not inserted
    result = run_job(b"abcdabcd", Config())
    assert records_by_position(result) == {4: [(4, 4, 2)]}
    assert result.steps == 5
    assert result.records[-1] == Record(position=8, end=True)


def test_disabled_job():
    result = run_job(b"aaaaaaaaaaaaaaaa", Config(enable=0))
    assert result.steps == 0
    assert result.records == [Record(position=16, end=True)]


# --------------------------------------------------------------------------
# Validity
# --------------------------------------------------------------------------

def test_repeat_offset_limited_by_job_start():
    data = b"aaaaa"
    result = run_job(data, Config(rep0=2, rep1=1, rep2=8))
    # p = 1: rep0 = 2 is before S, rep1 = 1 reaches L = 4
    assert records_by_position(result) == {1: [(4, 1, 2)]}
    assert result.steps == 1


def test_repeat_offset_equal_to_distance_from_start():
    data = b"wxyz" * 3
    result = run_job(data, Config(rep0=4, rep1=9, rep2=9))
    assert records_by_position(result)[4] == [(8, 4, 1)]


def test_window_limits_repeats_and_tree():
    result = run_job(b"abcdabcd", Config(window=3))
    assert records_by_position(result) == {}
    assert result.steps == 4


def test_tree_reach_is_2047():
    generator = random.Random(1)
    filler = bytes(generator.randrange(97, 123) for _ in range(3000))
    for distance, found in ((2047, True), (2048, False)):
        data = b"WXYZ" + filler[:distance - 4] + b"WXYZ" + filler[:20]
        result = run_job(data, Config(**NO_REPEATS))
        pairs = records_by_position(result).get(distance, [])
        assert ((24, distance, 0) in pairs) == found


def test_length_limit_is_job_end():
    data = b"zzzzzzzzzz"
    result = run_job(data, Config(rep1=9, rep2=9))
    assert records_by_position(result)[1] == [(9, 1, 1)]
    assert records_by_position(result)[6] == [(4, 1, 1)]


# --------------------------------------------------------------------------
# Steps and compares
# --------------------------------------------------------------------------

def test_repeat_test_continues_to_target():
    data = b"a" * 41
    result = run_job(data, Config(rep1=9, rep2=9))
    assert records_by_position(result)[1] == [(40, 1, 1)]
    assert steps_at(data, Config(rep1=9, rep2=9), 1) == 3


def test_run_of_zero_bytes_keeps_repeat_code():
    data = b"x" + bytes(100)
    pairs = records_by_position(run_job(data, Config()))
    assert pairs[2] == [(64, 1, 1)]
    assert pairs[37] == [(64, 1, 1)]
    assert pairs[38] == [(63, 1, 1)]


def test_mismatch_index_sets_length():
    data = b"abcdefghXabcdefgY"
    result = run_job(data, Config(**NO_REPEATS))
    assert records_by_position(result)[9] == [(7, 9, 0)]


def test_minimum_match_is_four():
    result = run_job(b"abcXabcY", Config())
    assert records_by_position(result) == {}


def test_compare_starts_at_shorter_proved_length():
    # The tree is A -> larger B -> smaller C. The walk of p proves 5 bytes on
    # the smaller side (A) and 6 on the larger side (B), so C is compared
    # from byte 5. With one byte per step that takes 3 steps for C, after
    # one failed test of rep0 = 10 from the parse at B.
    parts = [b"ABCDEFG1", b"ABCDEFZ", b"ABCDE0", b"ABCDEFG5"]
    separators = [b"qj", b"vkx", b"mw", b"hpyrt"]
    data = b""
    positions = []
    for part, separator in zip(parts, separators):
        positions.append(len(data))
        data += part + separator
    config = Config(**NO_REPEATS)
    result = run_job(data, config, compare_bytes=1)
    p = positions[3]
    assert records_by_position(result)[p] == [
        (5, p - positions[2], 0), (6, p - positions[1], 0), (7, p - positions[0], 0)]
    assert steps_at(data, config, p, compare_bytes=1) == 1 + 6 + 7 + 3


# --------------------------------------------------------------------------
# Tree walk
# --------------------------------------------------------------------------

def test_direction_of_links():
    # At 15 the candidate 7 is larger and becomes its larger child, so 0 is
    # reached through the smaller link of 7. Steps include the failed
    # repeat tests of the offsets that the parse took at 7 and 15.
    data = b"ABCD1ee" + b"ABCD3fff" + b"ABCD2gggg" + b"ABCD0hh"
    config = Config(**NO_REPEATS)
    assert steps_at(data, config, 7) == 1
    assert steps_at(data, config, 15) == 1 + 2
    assert steps_at(data, config, 24) == 2 + 2
    pairs = records_by_position(run_job(data, config))
    assert pairs[7] == [(4, 7, 0)]
    assert pairs[15] == [(4, 8, 0)]
    assert pairs[24] == [(4, 9, 0)]


def test_bytes_compare_unsigned():
    # 0x81 is larger than 0x01 and 0x7F, so its walk passes both nodes
    data = b"ABCD\x7fee" + b"ABCD\x01fff" + b"ABCD\x81gggg"
    config = Config(**NO_REPEATS)
    assert steps_at(data, config, 7) == 1
    assert steps_at(data, config, 15) == 1 + 2


def test_candidate_reaching_limit_is_not_linked():
    data = b"ABCD12abcd" + b"ABCD34efg" + b"ABCD34hijklm" + b"ABCD12nopq"
    config = Config(target=6, **NO_REPEATS)
    pairs = records_by_position(run_job(data, config))
    assert pairs[19] == [(6, 9, 0)]
    # 19 holds two null links, so 0 and 10 are no longer reachable
    assert pairs[31] == [(4, 12, 0)]
    assert steps_at(data, config, 31) == 2 + 1


def _chain(mismatch):
    # positions sharing 12 down to 4 bytes with the last one, oldest first
    target = b"MNOPQRSTUVWXYZ[]"
    generator = random.Random(3)
    data = b""
    members = []
    for shared in range(12, 3, -1):
        members.append(len(data))
        gap = bytes(generator.randrange(97, 123) for _ in range(generator.randrange(13, 30)))
        data += target[:shared] + mismatch + gap
    position = len(data)
    return data + target + mismatch + b"qrstuvwxyz", position, set(members)


def test_nine_improving_matches_keep_seven_longest():
    for mismatch in (b"0", b"~"):
        data, p, members = _chain(mismatch)
        config = Config(**NO_REPEATS)
        pairs = records_by_position(run_job(data, config))[p]
        assert [pair[0] for pair in pairs] == list(range(6, 13))
        assert all(pair[2] == 0 for pair in pairs)
        assert steps_at(data, config, p, candidates=members) == 9


def test_depth_counts_tree_nodes():
    data, p, members = _chain(b"0")
    config = Config(depth=5, **NO_REPEATS)
    pairs = records_by_position(run_job(data, config))[p]
    assert [pair[0] for pair in pairs] == [4, 5, 6, 7, 8]
    assert steps_at(data, config, p, candidates=members) == 5


def test_repeat_at_limit_skips_tree_and_nulls_links():
    data = b"ABCDEFGHab" + b"ABCDEFGHcdefg" + b"ABCDxyz"
    config = Config(target=8, rep0=10, rep1=8191, rep2=8191)
    assert steps_at(data, config, 10) == 1
    pairs = records_by_position(run_job(data, config))
    assert pairs[10] == [(8, 10, 1)]
    assert steps_at(data, config, 23) == 2


# --------------------------------------------------------------------------
# Repeat offsets and the greedy parse
# --------------------------------------------------------------------------

def test_repeat_code_two_swaps():
    data = b"abcd" * 5
    result = run_job(data, Config(), compare_bytes=16)
    pairs = records_by_position(result)
    assert pairs[4] == [(16, 4, 2)]
    assert pairs[5] == [(15, 4, 1)]
    assert pairs[16] == [(4, 4, 1)]
    assert result.steps == 17


def test_repeat_code_three_rotates():
    data = b"abcd" * 4 + b"z" * 12
    pairs = records_by_position(run_job(data, Config(target=8, rep0=1, rep1=2, rep2=4)))
    assert pairs[4] == [(8, 4, 3)]
    assert pairs[5] == [(8, 4, 1)]
    assert pairs[12] == [(4, 4, 1)]
    assert pairs[17] == [(8, 1, 2)]


def test_tree_match_pushes_offset():
    data = b"qwertyuiop" * 3
    pairs = records_by_position(run_job(data, Config(target=8)))
    assert pairs[10] == [(8, 10, 0)]
    assert pairs[11] == [(8, 10, 1)]


def test_update_only_at_parse_point():
    data = b"PQRSTUVW1abcdefg" + b"QRSTUVWXYZhijklmn" + b"PQRSTUVWXYZopqrstuvwx"
    pairs = records_by_position(run_job(data, Config(target=8)))
    assert pairs[16] == [(7, 15, 0)]
    assert pairs[33] == [(8, 33, 0)]
    assert pairs[34] == [(7, 33, 1), (8, 18, 0)]
    assert pairs[35] == [(6, 33, 1), (8, 18, 0)]


def test_equal_length_is_not_recorded_again():
    # rep0 and the tree candidate 5 back both give 4 bytes
    data = b"abcdXabcdY"
    pairs = records_by_position(run_job(data, Config(rep0=5, rep1=9, rep2=9)))
    assert pairs == {5: [(4, 5, 1)]}


# --------------------------------------------------------------------------
# Record format
# --------------------------------------------------------------------------

def test_record_encoding():
    record = Record(position=0x123, pairs=[(4, 1, 1), (64, 7168, 0)])
    assert encode_record(5, record) == 0x1C0040_200104_0000012325
    assert encode_record(9, Record(position=100, end=True)) == 0x6489
    assert decode_record(0x1C0040_200104_0000012325) == (5, record)

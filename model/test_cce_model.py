"""Tests of the reference model, mostly against hand-worked cases."""

import random
import re
from pathlib import Path

import pytest

from model import make_cases
from model.cce_model import (
    HISTORY_ENTRIES,
    KIND_DELTA,
    KIND_PRED,
    KIND_RAW,
    KIND_RESTART,
    Beat,
    History,
    Receiver,
    SliceDecoder,
    SliceEncoder,
    StreamError,
    code_kind,
    pack_meta_beat,
    payload_beats,
    tile_beats,
    tile_from_beats,
    tile_key,
    tile_word,
    unpack_meta_beat,
)

REPOSITORY = Path(__file__).resolve().parent.parent

# A tile whose channels all span 0 to 255 (W = 32), so it is never predictive.
FULL = [0x11111111 * p for p in range(16)]


def started(restart_number=0, entries=HISTORY_ENTRIES):
    encoder = SliceEncoder(entries, restart_number)
    encoder.restart()
    return encoder


def codes_of(tiles, encoder=None):
    encoder = encoder or started()
    return [encoder.encode(tile).code for tile in tiles]


def replaced(tile, changes):
    changed = list(tile)
    for p, pixel in changes.items():
        changed[p] = pixel
    return changed


# input beats

def test_input_beat_layout():
    beats = [
        0x33333333_22222222_11111111_00000000,
        0x77777777_66666666_55555555_44444444,
        0xBBBBBBBB_AAAAAAAA_99999999_88888888,
        0xFFFFFFFF_EEEEEEEE_DDDDDDDD_CCCCCCCC,
    ]
    tile = tile_from_beats(beats)
    assert tile == tuple(FULL)
    assert tile_beats(tile) == tuple(beats)


def test_key_is_channel_minimum_and_maximum():
    tile = [0x40302010] * 14 + [0x41322314, 0x3F302015]
    assert tile_key(tile) == (0x10, 0x20, 0x30, 0x3F, 0x15, 0x23, 0x32, 0x41)


# hand-worked lengths and size codes

def test_constant_tile_after_restart():
    encoding = started().encode([0x80402010] * 16)
    assert encoding.kind == KIND_PRED
    assert encoding.length == 48
    assert encoding.byte_count == 6
    assert encoding.code == 0x85
    assert encoding.beats == (Beat(0x80402010, True),)


def test_repeat_is_delta_with_empty_mask():
    encoder = started()
    encoder.encode([0x01010101] * 16)
    encoder.encode([0x80402010] * 16)
    encoding = encoder.encode([0x80402010] * 16)
    assert encoding.kind == KIND_DELTA
    assert encoding.length == 20
    assert encoding.code == 0x42
    assert encoding.beats == (Beat(0x1, True),)


def test_near_miss_one_pixel():
    encoder = started()
    encoder.encode([0x01010101] * 16)
    encoder.encode([0x80402010] * 16)
    encoder.encode([0x80402010] * 16)
    encoding = encoder.encode(replaced([0x80402010] * 16, {5: 0xDEADBEEF}))
    assert encoding.length == 52
    assert encoding.code == 0x46
    assert encoding.beats == (Beat(0x2 | 1 << 9 | 0xDEADBEEF << 20, True),)


def test_random_tile_is_raw_in_four_beats():
    encoding = started().encode(FULL)
    assert encoding.kind == KIND_RAW
    assert encoding.code == 0x3F
    assert [beat.last for beat in encoding.beats] == [False, False, False, True]
    assert tile_from_beats([beat.data for beat in encoding.beats]) == tuple(FULL)


def test_predictive_single_channel_layout():
    tile = [0x40302010 | (p & 1) for p in range(16)]
    encoding = started().encode(tile)
    assert encoding.length == 64
    assert encoding.code == 0x87
    residuals = sum(1 << (48 + p) for p in range(1, 16, 2))
    assert encoding.beats == (Beat(0x40302010 | 1 << 32 | residuals, True),)


def test_predictive_group_order():
    tile = replaced([0x40302010] * 16, {1: 0x40302611})
    encoding = started().encode(tile)
    assert encoding.length == 112
    assert encoding.code == 0x8D
    assert encoding.beats == (Beat(0x40302010 | 1 << 32 | 3 << 36 | 0b1101 << 52, True),)


def test_restart_code_and_beat():
    encoder = SliceEncoder(restart_number=5)
    assert encoder.restart() == (0xC5, Beat(5, True, True))
    assert encoder.restart() == (0xC6, Beat(6, True, True))


def test_restart_number_wraps():
    encoder = SliceEncoder(restart_number=63)
    assert encoder.restart() == (0xFF, Beat(63, True, True))
    assert encoder.restart() == (0xC0, Beat(0, True, True))


def test_encode_before_restart_is_refused():
    with pytest.raises(RuntimeError):
        SliceEncoder().encode(FULL)


def test_payload_beats_reject_bits_past_length():
    with pytest.raises(ValueError):
        payload_beats(1 << 20, 20)


# choice rule borders

def test_delta_fifteen_pixels():
    changed = [0xFFFFFFFF] + [FULL[p] ^ 1 for p in range(1, 15)] + [0xFFFFFFFF]
    encoder = started()
    encoder.encode(FULL)
    encoding = encoder.encode(changed)
    assert encoding.kind == KIND_DELTA
    assert encoding.length == 500
    assert encoding.code == 0x7E
    assert len(encoding.beats) == 4
    assert encoding.payload & 0xFFFFF == 0x7FFF << 4


def test_delta_sixteen_pixels_falls_to_raw():
    changed = [0xFFFFFFFF] + [FULL[p] ^ 1 for p in range(1, 15)] + [0xFFFFFFFE]
    assert codes_of([FULL, changed]) == [0x3F, 0x3F]


def test_predictive_width_28():
    tile = [0x00000000, 0x0FFFFFFF] + [0x05050505] * 14
    encoding = started().encode(tile)
    assert encoding.kind == KIND_PRED
    assert encoding.length == 496
    assert encoding.code == 0xBD
    assert len(encoding.beats) == 4


def test_predictive_width_29_falls_to_raw():
    tile = [0x00000000, 0x10FFFFFF] + [0x05050505] * 14
    assert codes_of([tile]) == [0x3F]


BASE_28 = [0x00000000, 0x0FFFFFFF] + [0x01010101 * k for k in range(2, 16)]
CHANGED_15 = [0x00000000, 0x01010101, 0x0FFFFFFF] + [BASE_28[p] + 0x00010000 for p in range(3, 16)]
CHANGED_14 = CHANGED_15[:15] + [BASE_28[15]]


def test_predictive_496_beats_delta_500():
    assert codes_of([BASE_28, CHANGED_15]) == [0xBD, 0xBD]


def test_delta_468_beats_predictive_496():
    assert codes_of([BASE_28, CHANGED_14]) == [0xBD, 0x7A]


def test_predictive_80_beats_delta_84():
    constant = [0x10101010] * 16
    changed = replaced(constant, {0: 0x10101011, 1: 0x10101012})
    assert codes_of([constant, changed]) == [0x85, 0x89]


def test_delta_84_beats_predictive_96():
    constant = [0x10101010] * 16
    changed = replaced(constant, {0: 0x10101011, 1: 0x10101014})
    assert codes_of([constant, changed]) == [0x85, 0x4A]


# match and history

def test_match_uses_sum_of_differences():
    history = History()
    history.write([0x2020202A] * 16)
    history.write([0x23232323] * 16)
    assert history.match(tile_key([0x20202020] * 16)) == 0


def test_match_ignores_invalid_entries():
    history = History()
    assert history.match(tile_key(FULL)) is None
    history.write(FULL)
    assert history.match(tile_key([0] * 16)) == 0


SWAPPED = replaced(FULL, {3: FULL[4], 4: FULL[3]})


def test_tie_goes_to_newer_entry():
    encoder = started()
    assert encoder.encode(FULL).code == 0x3F
    assert encoder.encode(SWAPPED).code == 0x4A
    encoding = encoder.encode(FULL)
    assert encoding.code == 0x4A
    assert encoding.payload == 1 | 0b11 << 7 | 0x33333333 << 20 | 0x44444444 << 52


def test_tie_goes_to_newer_entry_across_wrap():
    encoder = started(entries=12)
    fillers = [[0x01010101 * k] * 16 for k in range(1, 12)]
    assert [encoder.encode(tile).code for tile in fillers] == [0x85] * 11
    assert encoder.encode(FULL).code == 0x3F
    assert encoder.encode(SWAPPED).payload & 0xF == 11
    assert encoder.history.victim == 1
    encoding = encoder.encode(FULL)
    assert encoding.code == 0x4A
    assert encoding.payload & 0xF == 0


def test_history_wrap_evicts_oldest():
    rng = random.Random(11)
    tiles = [[rng.getrandbits(32) for _ in range(16)] for _ in range(13)]
    encoder = started(entries=12)
    assert [encoder.encode(tile).code for tile in tiles] == [0x3F] * 13

    again = encoder.encode(tiles[1])
    assert (again.code, again.payload) == (0x42, 1)
    assert encoder.encode(tiles[0]).code == 0x3F
    again = encoder.encode(tiles[3])
    assert (again.code, again.payload) == (0x42, 3)


def test_restart_clears_history():
    encoder = started()
    encoder.encode(FULL)
    encoder.restart()
    assert encoder.encode(FULL).code == 0x3F
    assert encoder.history.victim == 1


@pytest.mark.parametrize("entries", [8, 12, 16])
@pytest.mark.parametrize("writes, expected", [(0, 0x42), (1, 0x85)])
def test_entry_count(entries, writes, expected):
    tiles = [[0x01010101 * k] * 16 for k in range(entries + writes)]
    encoder = started(entries=entries)
    assert [encoder.encode(tile).code for tile in tiles] == [0x85] * len(tiles)
    assert encoder.encode([0] * 16).code == expected


def test_entry_count_limit():
    with pytest.raises(ValueError):
        History(17)


def test_history_entries_match_package():
    package = (REPOSITORY / "rtl" / "cce_pkg.sv").read_text()
    found = re.search(r"localparam\s+int\s+HISTORY_ENTRIES\s*=\s*(\d+)\s*;", package)
    assert found, "HISTORY_ENTRIES not found in the package"
    assert int(found.group(1)) == HISTORY_ENTRIES


# round trip

def stream_of(tiles, encoder):
    codes = []
    beats = []
    for tile in tiles:
        encoding = encoder.encode(tile)
        codes.append(encoding.code)
        beats.extend(encoding.beats)
    return codes, beats


def feed(receiver, codes, beats, rng=None):
    events = [("code", code) for code in codes] + [("beat", beat) for beat in beats]
    if rng:
        # Interleave the two streams at random but keep the order within each.
        order = ["code"] * len(codes) + ["beat"] * len(beats)
        rng.shuffle(order)
        code_iter = iter(codes)
        beat_iter = iter(beats)
        events = [(kind, next(code_iter if kind == "code" else beat_iter)) for kind in order]
    decoded = []
    for kind, value in events:
        if kind == "code":
            decoded += receiver.push_code(value)
        else:
            decoded += receiver.push_beat(value)
    return decoded


@pytest.mark.parametrize("seed", range(6))
def test_round_trip_mixed(seed):
    rng = random.Random(seed)
    encoder = SliceEncoder(restart_number=rng.randrange(64))
    tiles = []
    codes = []
    beats = []
    for _ in range(4):
        code, beat = encoder.restart()
        codes.append(code)
        beats.append(beat)
        epoch = make_cases.tile_sequence(rng, 150)
        epoch_codes, epoch_beats = stream_of(epoch, encoder)
        tiles += epoch
        codes += epoch_codes
        beats += epoch_beats

    kinds = {code_kind(code) for code in codes}
    assert kinds == {KIND_RAW, KIND_DELTA, KIND_PRED, KIND_RESTART}

    receiver = Receiver()
    assert feed(receiver, codes, beats, rng) == [tuple(tile) for tile in tiles]
    assert receiver.restarts == 4
    assert (receiver.discarded_codes, receiver.discarded_beats) == (0, 0)


RANDOM_SOURCE = random.Random(3)
RANDOM_TILES = [[RANDOM_SOURCE.getrandbits(32) for _ in range(16)] for _ in range(20)]


@pytest.mark.parametrize(
    "name, tiles, kinds",
    [
        ("random", RANDOM_TILES, {KIND_RAW}),
        ("constant", [[0x01020304 * k] * 16 for k in range(20)], {KIND_PRED}),
        ("equal key", [FULL, SWAPPED, FULL[::-1], SWAPPED[::-1], FULL], {KIND_RAW, KIND_DELTA}),
        ("repeated", [FULL, BASE_28, [0x80402010] * 16] * 6, {KIND_RAW, KIND_PRED, KIND_DELTA}),
        ("near miss", [BASE_28, CHANGED_15, CHANGED_14, FULL, SWAPPED, BASE_28], {KIND_PRED, KIND_DELTA}),
    ],
)
def test_round_trip_class(name, tiles, kinds):
    encoder = SliceEncoder()
    code, beat = encoder.restart()
    codes, beats = stream_of(tiles, encoder)
    assert {code_kind(value) for value in codes} == kinds
    assert feed(Receiver(), [code] + codes, [beat] + beats) == [tuple(tile) for tile in tiles]


def test_tie_hides_older_exact_match():
    tiles = [FULL, SWAPPED, FULL[::-1], SWAPPED[::-1], FULL]
    assert codes_of(tiles) == [0x3F, 0x4A, 0x3F, 0x4A, 0x3F]


def test_near_miss_codes():
    tiles = [BASE_28, CHANGED_15, CHANGED_14, FULL, SWAPPED, BASE_28]
    assert codes_of(tiles) == [0xBD, 0xBD, 0x46, 0x7E, 0x4A, 0x7A]


@pytest.mark.parametrize("entries", [8, 16])
def test_round_trip_entry_count(entries):
    rng = random.Random(entries)
    tiles = make_cases.tile_sequence(rng, 200)
    encoder = SliceEncoder(entries)
    code, beat = encoder.restart()
    codes, beats = stream_of(tiles, encoder)
    decoded = feed(Receiver(entries), [code] + codes, [beat] + beats, rng)
    assert decoded == [tuple(tile) for tile in tiles]


# restarts in mid-stream

def reset_streams():
    first = [FULL, [0x80402010] * 16, FULL, BASE_28, SWAPPED]
    third = [FULL, [0x80402010] * 16, CHANGED_14]
    encoder = SliceEncoder(restart_number=62)

    code, beat = encoder.restart()
    codes, beats = stream_of(first, encoder)
    assert codes == [0x3F, 0x85, 0x42, 0xBD, 0x4A]

    # Reset after the codes of tiles 0 to 3 and the beats of tiles 0 to 2 and
    # half of tile 3 have left.
    stream_codes = [code] + codes[:4]
    stream_beats = [beat] + beats[:4 + 1 + 1 + 2]

    # Second restart loses its beat to another reset, its code and one tile code get out.
    code, beat = encoder.restart()
    assert (code, beat) == (0xFF, Beat(63, True, True))
    stream_codes += [code, encoder.encode(FULL).code]

    code, beat = encoder.restart()
    assert (code, beat) == (0xC0, Beat(0, True, True))
    codes, beats = stream_of(third, encoder)
    stream_codes += [code] + codes
    stream_beats += [beat] + beats

    expected = [tuple(tile) for tile in first[:3] + third]
    return stream_codes, stream_beats, expected


def test_reset_in_mid_stream():
    codes, beats, expected = reset_streams()
    receiver = Receiver()
    assert feed(receiver, codes, beats) == expected
    assert receiver.restarts == 2
    assert receiver.discarded_codes == 3
    assert receiver.discarded_beats == 2


@pytest.mark.parametrize("seed", range(20))
def test_reset_in_mid_stream_any_arrival_order(seed):
    codes, beats, expected = reset_streams()
    assert feed(Receiver(), codes, beats, random.Random(seed)) == expected


def test_lost_restart_code():
    encoder = SliceEncoder(restart_number=9)
    code, beat = encoder.restart()
    codes, beats = stream_of([FULL, BASE_28], encoder)
    stream_codes = [code] + codes
    stream_beats = [beat] + beats

    # The restart code and the codes after it are lost, its beat and one tile get out.
    _, beat = encoder.restart()
    _, beats = stream_of([FULL], encoder)
    stream_beats += [beat] + beats

    code, beat = encoder.restart()
    codes, beats = stream_of([FULL, FULL], encoder)
    stream_codes += [code] + codes
    stream_beats += [beat] + beats

    receiver = Receiver()
    assert feed(receiver, stream_codes, stream_beats) == [tuple(FULL), tuple(BASE_28), tuple(FULL), tuple(FULL)]
    assert receiver.discarded_codes == 0
    assert receiver.discarded_beats == 5


def test_no_pairing_before_first_restart():
    encoder = started()
    codes, beats = stream_of([FULL], encoder)
    receiver = Receiver()
    assert feed(receiver, codes, beats) == []
    code, beat = encoder.restart()
    assert feed(receiver, [code], [beat]) == []
    assert (receiver.discarded_codes, receiver.discarded_beats) == (1, 4)


def test_receiver_waits_for_matching_restart_beat():
    receiver = Receiver()
    assert receiver.push_code(0xC7) == []
    assert receiver.push_code(0x85) == []
    assert receiver.push_beat(Beat(6, True, True)) == []
    assert receiver.push_beat(Beat(0x10101010, True)) == []
    assert receiver.push_beat(Beat(7, True, True)) == []
    assert receiver.push_beat(Beat(0x10101010, True)) == [(0x10101010,) * 16]
    assert receiver.discarded_beats == 2


def test_restart_number_pairs_with_earliest_beat():
    # Numbers repeat after 64 restarts, and the receiver takes the first restart
    # beat that carries the number, so the tile behind the later one stays unpaired.
    receiver = Receiver()
    for number in range(5, 5 + 65):
        receiver.push_beat(Beat(number % 64, True, True))
    receiver.push_beat(Beat(0x10101010, True))
    assert receiver.push_code(0xC5) == []
    assert receiver.push_code(0x85) == []
    assert receiver.restarts == 1
    assert receiver.discarded_beats == 0


# decoder checks on bad input

def decoded_once(code, beats):
    decoder = SliceDecoder()
    return decoder.decode(code, beats)


def test_decoder_rejects_choice_violation():
    constant = [0x10101010] * 16
    beats = [Beat(data, b == 3) for b, data in enumerate(tile_beats(constant))]
    with pytest.raises(StreamError, match="choice rule"):
        decoded_once(0x3F, beats)
    assert SliceDecoder(strict=False).decode(0x3F, beats) == tuple(constant)


def test_decoder_rejects_beat_count():
    with pytest.raises(StreamError, match="beats"):
        decoded_once(0x85, [Beat(0x10101010, False), Beat(0, True)])


def test_decoder_rejects_missing_last():
    with pytest.raises(StreamError, match="cs_last"):
        decoded_once(0x85, [Beat(0x10101010, False)])


def test_decoder_rejects_padding():
    with pytest.raises(StreamError, match="past"):
        decoded_once(0x85, [Beat(0x10101010 | 1 << 48, True)])


def test_decoder_rejects_invalid_entry():
    with pytest.raises(StreamError, match="not valid"):
        decoded_once(0x42, [Beat(0x0, True)])


def test_decoder_rejects_bad_fields():
    with pytest.raises(StreamError, match="4n\\+2"):
        decoded_once(0x43, [Beat(0x0, True)])
    with pytest.raises(StreamError, match="2W\\+5"):
        decoded_once(0x86, [Beat(0x0, True)])
    with pytest.raises(StreamError, match="widths"):
        decoded_once(0x85, [Beat(1 << 32, True)])
    with pytest.raises(StreamError, match="field other than 63"):
        decoded_once(0x3E, [Beat(0, b == 3) for b in range(4)])


def test_decoder_rejects_mask_count():
    decoder = SliceDecoder()
    decoder.decode(0x85, [Beat(0x10101010, True)])
    with pytest.raises(StreamError, match="mask"):
        decoder.decode(0x46, [Beat(0b11 << 4, True)])


def test_receiver_rejects_malformed_restart_beat():
    with pytest.raises(StreamError):
        Receiver().push_beat(Beat(64, True, True))
    with pytest.raises(StreamError):
        Receiver().push_beat(Beat(3, False, True))


# metadata beat

def test_meta_beat_packing():
    beat = pack_meta_beat(3, [0x85, 0x42, 0x3F])
    assert beat == 0x33 << 120 | 0x3F4285
    assert unpack_meta_beat(beat) == (3, (0x85, 0x42, 0x3F))


def test_meta_beat_full():
    beat = pack_meta_beat(7, list(range(1, 16)))
    assert beat == 0xF70F0E0D0C0B0A090807060504030201
    assert unpack_meta_beat(beat) == (7, tuple(range(1, 16)))


def test_meta_beat_rejects_bad_input():
    with pytest.raises(ValueError):
        pack_meta_beat(8, [0x85])
    with pytest.raises(ValueError):
        pack_meta_beat(0, [])
    with pytest.raises(ValueError):
        pack_meta_beat(0, [0x85] * 16)
    with pytest.raises(StreamError, match="count"):
        unpack_meta_beat(0x0 << 124 | 0x85)
    with pytest.raises(StreamError, match="123"):
        unpack_meta_beat(1 << 124 | 1 << 123 | 0x85)
    with pytest.raises(StreamError, match="past"):
        unpack_meta_beat(1 << 124 | 0x4285)


# generated cases

def test_generated_cases_are_current():
    for name, text in make_cases.all_cases().items():
        path = REPOSITORY / "tests" / "cases" / name
        assert path.exists(), f"{name} missing, run {make_cases.COMMAND}"
        assert path.read_text() == text, f"{name} is stale, run {make_cases.COMMAND}"


def test_generated_cases_cover_borders():
    codes = set()
    for line in make_cases.all_cases()["model_mixed.codes.hex"].splitlines():
        if not line.startswith("//"):
            codes.add(int(line, 16))
    assert {0x3F, 0x42, 0x85, 0x7E, 0xBD} <= codes
    assert {code_kind(code) for code in codes} == {KIND_RAW, KIND_DELTA, KIND_PRED}


def test_generated_cases_round_trip():
    files = make_cases.all_cases()
    rows = {name: [line for line in text.splitlines() if not line.startswith("//")] for name, text in files.items()}
    tiles = [tuple((int(line, 16) >> (32 * p)) & 0xFFFFFFFF for p in range(16)) for line in rows["model_mixed.tiles.hex"]]
    codes = [0xC0] + [int(line, 16) for line in rows["model_mixed.codes.hex"]]
    beats = [Beat(0, True, True)] + [
        Beat(int(line, 16) & ((1 << 128) - 1), bool(int(line, 16) >> 128)) for line in rows["model_mixed.beats.hex"]
    ]
    assert len(tiles) == 256
    assert tile_word(tiles[0]) == int(rows["model_mixed.tiles.hex"][0], 16)
    assert feed(Receiver(), codes, beats) == tiles

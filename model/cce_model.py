"""Bit-exact reference model of the VYATKA-CCE slice stream, its receiver and the metadata beat."""

from __future__ import annotations

from collections import deque
from dataclasses import dataclass
from typing import NamedTuple, Sequence

HISTORY_ENTRIES = 8
INDEX_BITS = 4

PIXELS = 16
CHANNELS = 4
PIXEL_MASK = 0xFFFFFFFF
BEAT_BITS = 128
BEAT_MASK = (1 << BEAT_BITS) - 1
TILE_BEATS = 4
RAW_BITS = 512

KIND_RAW = 0
KIND_DELTA = 1
KIND_PRED = 2
KIND_RESTART = 3

RESTART_NUMBERS = 64

SLICES = 8
META_CODES = 15


class StreamError(ValueError):
    pass


class Beat(NamedTuple):
    data: int
    last: bool
    restart: bool = False


@dataclass(frozen=True)
class Encoding:
    kind: int
    length: int
    payload: int

    @property
    def byte_count(self) -> int:
        return (self.length + 7) // 8

    @property
    def code(self) -> int:
        return size_code(self.kind, self.byte_count - 1)

    @property
    def beats(self) -> tuple[Beat, ...]:
        return payload_beats(self.payload, self.length)


# tile layout

def channel(pixel: int, index: int) -> int:
    return (pixel >> (8 * index)) & 0xFF


def tile_from_word(word: int) -> tuple[int, ...]:
    return tuple((word >> (32 * p)) & PIXEL_MASK for p in range(PIXELS))


def check_tile(tile: Sequence[int]) -> None:
    if len(tile) != PIXELS:
        raise ValueError(f"a tile has {PIXELS} pixels, not {len(tile)}")
    for p, pixel in enumerate(tile):
        if not 0 <= pixel <= PIXEL_MASK:
            raise ValueError(f"pixel {p} is not a 32-bit value")


def tile_word(tile: Sequence[int]) -> int:
    check_tile(tile)
    return sum(pixel << (32 * p) for p, pixel in enumerate(tile))


def tile_from_beats(beats: Sequence[int]) -> tuple[int, ...]:
    if len(beats) != TILE_BEATS:
        raise ValueError(f"a tile arrives as {TILE_BEATS} beats")
    return tile_from_word(sum((beat & BEAT_MASK) << (BEAT_BITS * b) for b, beat in enumerate(beats)))


def tile_beats(tile: Sequence[int]) -> tuple[int, ...]:
    word = tile_word(tile)
    return tuple((word >> (BEAT_BITS * b)) & BEAT_MASK for b in range(TILE_BEATS))


# key and distance

def tile_key(tile: Sequence[int]) -> tuple[int, ...]:
    minimums = tuple(min(channel(pixel, c) for pixel in tile) for c in range(CHANNELS))
    maximums = tuple(max(channel(pixel, c) for pixel in tile) for c in range(CHANNELS))
    return minimums + maximums


def key_distance(first: Sequence[int], second: Sequence[int]) -> int:
    return sum(abs(a - b) for a, b in zip(first, second, strict=True))


def channel_width(span: int) -> int:
    return span.bit_length()


def tile_widths(tile: Sequence[int]) -> tuple[int, ...]:
    key = tile_key(tile)
    return tuple(channel_width(key[CHANNELS + c] - key[c]) for c in range(CHANNELS))


# history

class History:
    def __init__(self, entries: int = HISTORY_ENTRIES):
        if not 1 <= entries <= 1 << INDEX_BITS:
            raise ValueError(f"{entries} entries do not fit the {INDEX_BITS}-bit entry index")
        self.entries = entries
        self.clear()

    def clear(self) -> None:
        self.keys: list[tuple[int, ...] | None] = [None] * self.entries
        self.tiles: list[tuple[int, ...] | None] = [None] * self.entries
        self.victim = 0

    def valid(self, index: int) -> bool:
        return 0 <= index < self.entries and self.tiles[index] is not None

    def match(self, key: Sequence[int]) -> int | None:
        best_index = None
        best_distance = 0

        # Entries are scanned from the newest to the oldest, so a strict compare
        # leaves a tie with the most recently written entry.
        for age in range(1, self.entries + 1):
            index = (self.victim - age) % self.entries
            entry_key = self.keys[index]
            if entry_key is None:
                continue
            distance = key_distance(key, entry_key)
            if best_index is None or distance < best_distance:
                best_index = index
                best_distance = distance
        return best_index

    def write(self, tile: Sequence[int]) -> int:
        index = self.victim
        self.keys[index] = tile_key(tile)
        self.tiles[index] = tuple(tile)
        self.victim = (index + 1) % self.entries
        return index


# payloads

def raw_encoding(tile: Sequence[int]) -> Encoding:
    return Encoding(KIND_RAW, RAW_BITS, tile_word(tile))


def delta_encoding(tile: Sequence[int], index: int, reference: Sequence[int]) -> Encoding:
    mask = 0
    pixels = 0
    position = 0
    for p in range(PIXELS):
        if tile[p] != reference[p]:
            mask |= 1 << p
            pixels |= tile[p] << position
            position += 32
    payload = index | (mask << INDEX_BITS) | (pixels << (INDEX_BITS + PIXELS))
    return Encoding(KIND_DELTA, INDEX_BITS + PIXELS + position, payload)


def predictive_encoding(tile: Sequence[int]) -> Encoding:
    key = tile_key(tile)
    widths = tile_widths(tile)

    payload = 0
    for c in range(CHANNELS):
        payload |= key[c] << (8 * c)
        payload |= widths[c] << (32 + 4 * c)

    position = 48
    for pixel in tile:
        for c in range(CHANNELS):
            payload |= (channel(pixel, c) - key[c]) << position
            position += widths[c]
    return Encoding(KIND_PRED, position, payload)


def encode_tile(tile: Sequence[int], history: History) -> Encoding:
    check_tile(tile)
    allowed = []

    index = history.match(tile_key(tile))
    if index is not None:
        delta = delta_encoding(tile, index, history.tiles[index])
        if delta.length < RAW_BITS:
            allowed.append(delta)

    predictive = predictive_encoding(tile)
    if predictive.length < RAW_BITS:
        allowed.append(predictive)

    if not allowed:
        return raw_encoding(tile)
    return min(allowed, key=lambda encoding: encoding.length)


# size code and beats

def size_code(kind: int, field: int) -> int:
    if not 0 <= kind <= 3 or not 0 <= field <= 63:
        raise ValueError(f"kind {kind} field {field} do not fit the size code")
    return (kind << 6) | field


def code_kind(code: int) -> int:
    return (code >> 6) & 3


def code_field(code: int) -> int:
    return code & 0x3F


def code_beats(code: int) -> int:
    if code_kind(code) == KIND_RESTART:
        return 1
    return (code_field(code) + 1 + 15) // 16


def payload_beats(payload: int, length: int) -> tuple[Beat, ...]:
    if payload >> length:
        raise ValueError("payload has bits set past its length")
    byte_count = (length + 7) // 8
    count = (byte_count + 15) // 16
    return tuple(
        Beat((payload >> (BEAT_BITS * b)) & BEAT_MASK, b == count - 1)
        for b in range(count)
    )


def restart_code(number: int) -> int:
    return size_code(KIND_RESTART, number % RESTART_NUMBERS)


def restart_beat(number: int) -> Beat:
    return Beat(number % RESTART_NUMBERS, True, True)


# slice encoder

class SliceEncoder:
    def __init__(self, entries: int = HISTORY_ENTRIES, restart_number: int = 0):
        self.history = History(entries)
        self.restart_number = restart_number % RESTART_NUMBERS
        self.started = False

    def restart(self) -> tuple[int, Beat]:
        number = self.restart_number
        self.history.clear()
        self.restart_number = (number + 1) % RESTART_NUMBERS
        self.started = True
        return restart_code(number), restart_beat(number)

    def encode(self, tile: Sequence[int]) -> Encoding:
        # The slice always opens with a restart, and the history is undefined before it.
        if not self.started:
            raise RuntimeError("a tile is encoded before the first restart")
        encoding = encode_tile(tile, self.history)
        self.history.write(tile)
        return encoding


# decoder

def join_beats(code: int, beats: Sequence[Beat]) -> int:
    if len(beats) != code_beats(code):
        raise StreamError(f"code {code:#04x} needs {code_beats(code)} beats, the tile has {len(beats)}")
    payload = 0
    for b, beat in enumerate(beats):
        if beat.restart:
            raise StreamError("restart beat inside a tile")
        if beat.last != (b == len(beats) - 1):
            raise StreamError(f"cs_last is {int(beat.last)} on beat {b} of {len(beats)}")
        if beat.data >> BEAT_BITS:
            raise StreamError("beat wider than 128 bits")
        payload |= beat.data << (BEAT_BITS * b)
    return payload


def decode_tile(code: int, beats: Sequence[Beat], history: History) -> tuple[tuple[int, ...], Encoding]:
    kind = code_kind(code)
    field = code_field(code)
    if kind == KIND_RESTART:
        raise StreamError("a restart code is not a tile")
    payload = join_beats(code, beats)

    if kind == KIND_RAW:
        if field != RAW_BITS // 8 - 1:
            raise StreamError(f"raw code {code:#04x} has a field other than 63")
        length = RAW_BITS
        tile = tile_from_word(payload)

    elif kind == KIND_DELTA:
        if field < 2 or (field - 2) % 4:
            raise StreamError(f"delta code {code:#04x} is not 4n+2")
        count = (field - 2) // 4
        length = INDEX_BITS + PIXELS + 32 * count
        index = payload & ((1 << INDEX_BITS) - 1)
        mask = (payload >> INDEX_BITS) & 0xFFFF
        if not history.valid(index):
            raise StreamError(f"delta against entry {index}, which is not valid")
        if mask.bit_count() != count:
            raise StreamError(f"delta mask {mask:#06x} does not hold {count} pixels")
        reference = history.tiles[index]
        pixels = payload >> (INDEX_BITS + PIXELS)
        rebuilt = []
        for p in range(PIXELS):
            if mask >> p & 1:
                rebuilt.append(pixels & PIXEL_MASK)
                pixels >>= 32
            else:
                rebuilt.append(reference[p])
        tile = tuple(rebuilt)

    else:
        if field < 5 or (field - 5) % 2:
            raise StreamError(f"predictive code {code:#04x} is not 2W+5")
        total = (field - 5) // 2
        length = 48 + PIXELS * total
        if length >= RAW_BITS:
            raise StreamError(f"predictive code {code:#04x} is not shorter than raw")
        minimums = [channel(payload, c) for c in range(CHANNELS)]
        widths = [(payload >> (32 + 4 * c)) & 0xF for c in range(CHANNELS)]
        if max(widths) > 8 or sum(widths) != total:
            raise StreamError(f"widths {widths} do not match W = {total}")
        position = 48
        rebuilt = []
        for p in range(PIXELS):
            pixel = 0
            for c in range(CHANNELS):
                value = minimums[c] + ((payload >> position) & ((1 << widths[c]) - 1))
                position += widths[c]
                if value > 0xFF:
                    raise StreamError(f"pixel {p} channel {c} overflows")
                pixel |= value << (8 * c)
            rebuilt.append(pixel)
        tile = tuple(rebuilt)

    if payload >> length:
        raise StreamError(f"bits set past the {length}-bit payload of code {code:#04x}")
    return tile, Encoding(kind, length, payload)


class SliceDecoder:
    def __init__(self, entries: int = HISTORY_ENTRIES, strict: bool = True):
        self.history = History(entries)
        self.strict = strict

    def clear(self) -> None:
        self.history.clear()

    def decode(self, code: int, beats: Sequence[Beat]) -> tuple[int, ...]:
        tile, received = decode_tile(code, beats, self.history)

        # A decodable tile can still break the choice rule, which only a re-encode shows.
        if self.strict:
            expected = encode_tile(tile, self.history)
            if (expected.code, expected.payload) != (received.code, received.payload):
                raise StreamError(f"tile sent as {code:#04x}, the choice rule gives {expected.code:#04x}")

        self.history.write(tile)
        return tile


# receiver pairing

class Receiver:
    def __init__(self, entries: int = HISTORY_ENTRIES, strict: bool = True):
        self.decoder = SliceDecoder(entries, strict)
        self.codes: deque[int] = deque()
        self.items: deque[tuple[str, object]] = deque()
        self.partial: list[Beat] = []
        self.synced = False
        self.restarts = 0
        self.discarded_codes = 0
        self.discarded_beats = 0

    def push_code(self, code: int) -> list[tuple[int, ...]]:
        if not 0 <= code <= 0xFF:
            raise StreamError(f"size code {code} is not 8 bits")
        self.codes.append(code)
        return self.advance()

    def push_beat(self, beat: Beat) -> list[tuple[int, ...]]:
        if beat.restart:
            if not beat.last or beat.data >> 6:
                raise StreamError(f"malformed restart beat {beat}")

            # A core reset can cut a tile after some of its beats, and the restart
            # beat then ends that fragment. It is kept only to be discarded.
            if self.partial:
                self.items.append(("fragment", self.partial))
                self.partial = []
            self.items.append(("restart", beat.data))
        else:
            self.partial.append(beat)
            if beat.last:
                self.items.append(("tile", self.partial))
                self.partial = []
        return self.advance()

    def advance(self) -> list[tuple[int, ...]]:
        tiles = []
        while True:
            if (
                self.synced
                and self.codes
                and self.items
                and code_kind(self.codes[0]) != KIND_RESTART
                and self.items[0][0] == "tile"
            ):
                code = self.codes.popleft()
                _, beats = self.items.popleft()
                tiles.append(self.decoder.decode(code, beats))
            elif not self.resync():
                return tiles

    def resync(self) -> bool:
        beat_positions = {}
        for position, (item_kind, value) in enumerate(self.items):
            if item_kind == "restart" and value not in beat_positions:
                beat_positions[value] = position

        for code_position, code in enumerate(self.codes):
            if code_kind(code) != KIND_RESTART or code_field(code) not in beat_positions:
                continue
            item_position = beat_positions[code_field(code)]

            for _ in range(code_position):
                self.codes.popleft()
                self.discarded_codes += 1
            for _ in range(item_position):
                item_kind, value = self.items.popleft()
                self.discarded_beats += 1 if item_kind == "restart" else len(value)
            self.codes.popleft()
            self.items.popleft()

            self.decoder.clear()
            self.synced = True
            self.restarts += 1
            return True
        return False


# metadata beat

def pack_meta_beat(slice_number: int, codes: Sequence[int]) -> int:
    if not 0 <= slice_number < SLICES:
        raise ValueError(f"slice {slice_number} is out of range")
    if not 1 <= len(codes) <= META_CODES:
        raise ValueError(f"a metadata beat holds 1 to {META_CODES} codes, not {len(codes)}")
    beat = (len(codes) << 124) | (slice_number << 120)
    for j, code in enumerate(codes):
        if not 0 <= code <= 0xFF:
            raise ValueError(f"code {j} is not 8 bits")
        beat |= code << (8 * j)
    return beat


def unpack_meta_beat(beat: int) -> tuple[int, tuple[int, ...]]:
    if not 0 <= beat < 1 << 128:
        raise StreamError("metadata beat is not 128 bits")
    count = beat >> 124
    if beat >> 123 & 1:
        raise StreamError("metadata beat has bit 123 set")
    if not 1 <= count <= META_CODES:
        raise StreamError(f"metadata beat count {count}")
    if beat >> (8 * count) & ((1 << (120 - 8 * count)) - 1):
        raise StreamError(f"metadata beat has codes past its count of {count}")
    slice_number = (beat >> 120) & 7
    return slice_number, tuple((beat >> (8 * j)) & 0xFF for j in range(count))

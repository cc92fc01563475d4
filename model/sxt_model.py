import ast
import math
import os
import re

PACKAGE = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "sxt_pkg.sv"))


class PackageError(Exception):
    """The shared package could not be read or breaks a rule of the interface."""


def _literal(text):
    """A SystemVerilog number: 42, 5'd23, 4'h8, 2'b01."""
    match = re.fullmatch(r"(\d+)?'([dhbo])([0-9a-fA-F_]+)", text)
    if not match:
        return int(text.replace("_", ""))
    base = {"d": 10, "h": 16, "b": 2, "o": 8}[match.group(2)]
    return int(match.group(3).replace("_", ""), base)


def _evaluate(text, known):
    text = re.sub(r"\d*'[dhbo][0-9a-fA-F_]+|\b\d+\b",
                  lambda match: str(_literal(match.group(0))), text)
    operators = {ast.Add: lambda a, b: a + b, ast.Sub: lambda a, b: a - b,
                 ast.Mult: lambda a, b: a * b, ast.Div: lambda a, b: a // b,
                 ast.Mod: lambda a, b: a % b}

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and isinstance(known.get(node.id), int):
            return known[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in operators:
            return operators[type(node.op)](walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        raise PackageError(f"cannot evaluate '{text}'")

    return walk(ast.parse(text, mode="eval"))


def read_package(path=PACKAGE):
    """Values of the package's localparam lines, in the order they stand."""
    line_pattern = re.compile(r"\s*localparam\s+(?:int|logic(?:\s*\[[^\]]*\])?)\s+(\w+)\s*=\s*([^;]+);")
    values = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = line_pattern.match(line)
                if not match:
                    continue
                # a line that cannot be evaluated only fails when it is needed
                try:
                    values[match.group(1)] = _evaluate(match.group(2).strip(), values)
                except (PackageError, SyntaxError, ZeroDivisionError):
                    values[match.group(1)] = PackageError(
                        f"{path}: cannot evaluate {match.group(1)} = {match.group(2).strip()}")
    except OSError as error:
        raise PackageError(f"{path}: {error.strerror}") from error
    return values


def _parameter(values, name):
    if name not in values:
        raise PackageError(f"{PACKAGE}: no localparam {name}")
    if isinstance(values[name], PackageError):
        raise values[name]
    return values[name]


_package = read_package()
ELEMENTS = _parameter(_package, "ELEMENTS")
QUERY_BEATS = _parameter(_package, "QUERY_BEATS")
GROUP_SIZE = _parameter(_package, "GROUP_SIZE")
UNITS = _parameter(_package, "UNITS")
TILES = _parameter(_package, "TILES")
WINDOW_WORDS = _parameter(_package, "WINDOW_WORDS")
GROUPS = _parameter(_package, "GROUPS")

RESIDUES_PER_WORD = 12
PROFILE_POSITIONS = 256
FLUSH_DELIMITERS = ELEMENTS - 1

# the plan's age guard limit, in words
GUARD_WORDS = 120
if _parameter(_package, "GUARD_WORDS") != GUARD_WORDS:
    raise PackageError(f"GUARD_WORDS = {_package['GUARD_WORDS']}, the plan gives {GUARD_WORDS}")

# the interface's formats hold these sizes
if not 3 <= ELEMENTS <= PROFILE_POSITIONS:
    raise PackageError(f"ELEMENTS = {ELEMENTS} is outside 3 to {PROFILE_POSITIONS}")
if QUERY_BEATS != math.ceil(ELEMENTS / RESIDUES_PER_WORD):
    raise PackageError(f"QUERY_BEATS = {QUERY_BEATS} does not carry {ELEMENTS} elements")
if TILES != 8:
    raise PackageError(f"TILES = {TILES}, the record's tile field holds 8")

FIRST_STOP_CODE = 24
DELIMITER = 30
PAD = 31

TAG_RESIDUES = 0x1
TAG_HEADER = 0x8
TAG_BODY = 0x9

PACKET_QUERY = 1
PACKET_PROFILE = 2
PACKET_THRESHOLDS = 3
PACKET_PASS_START = 4
PACKET_PASS_END = 5

CFG_QUERY = 0
CFG_PROFILE_LOW = 1
CFG_PROFILE_HIGH = 2
CFG_THRESHOLDS = 3
CFG_QUERY_LENGTH = 4

BCAST_RESIDUE = 0
BCAST_MARKER = 1
BCAST_PASS_START = 2

RECORD_SEGMENT = 0b01
RECORD_PASS_END = 0b10
PASS_COUNT_MASK = (1 << 30) - 1


class ModelError(Exception):
    """The stimulus left the specification (an unloaded profile entry, a
    segment start beyond the record's field, a read past the database); the
    case must change."""


def signed5(value):
    value &= 0x1F
    return value - 32 if value & 0x10 else value


def pack_codes(codes):
    word = 0
    for slot, code in enumerate(codes):
        word |= (code & 0x1F) << (5 * slot)
    return word


def unpack_codes(payload):
    return [(payload >> (5 * slot)) & 0x1F for slot in range(RESIDUES_PER_WORD)]


def record_word(tile, qstart, length, score, dbpos):
    return ((RECORD_SEGMENT << 62) | (tile << 59) | (qstart << 51)
            | (length << 42) | (score << 30) | dbpos)


def pass_end_word(count):
    return (RECORD_PASS_END << 62) | (count & PASS_COUNT_MASK)


def decode_record(word):
    return {
        "kind": word >> 62,
        "tile": (word >> 59) & 7,
        "qstart": (word >> 51) & 0xFF,
        "length": (word >> 42) & 0x1FF,
        "score": (word >> 30) & 0xFFF,
        "dbpos": word & PASS_COUNT_MASK,
    }


# search rule

class Extension:
    __slots__ = ("qpos", "dbpos", "left_steps", "right_steps", "left_best",
                 "best", "qstart", "qend", "record", "reads")

    def cycles(self):
        """Cycles from acceptance to rec_valid (or seed_ready) as L+R+1."""
        left = self.left_steps + 3
        right = self.right_steps + 3 if self.right_steps else 0
        return left + right + 1


def extend(db, profile, qlen, xdrop, threshold, qpos, dbpos):
    """Ungapped X-drop extension of the seed whose first word is at query
    position qpos and database position dbpos. db is indexed by database
    position, profile[q][code] is a score or None when never loaded."""
    result = Extension()
    result.qpos = qpos
    result.dbpos = dbpos
    reads = []

    def score_of(q, code):
        value = profile[q][code]
        if value is None:
            raise ModelError(f"profile position {q} code {code} read before it was loaded")
        return value

    def code_at(p):
        if p < 0 or p >= len(db):
            raise ModelError(f"database position {p} read outside the known sequence")
        reads.append(p)
        return db[p]

    # left phase; a segment that it never improves starts after the seed word
    score = 0
    best = 0
    qstart = qpos + 3
    q = qpos + 2
    p = dbpos + 2
    steps = 0
    while True:
        code = code_at(p)
        steps += 1
        if code >= FIRST_STOP_CODE:
            break
        score += score_of(q, code)
        if score > best:
            best = score
            qstart = q
        if best - score > xdrop:
            break
        if q == 0 or p == 0:
            break
        q -= 1
        p -= 1
    result.left_steps = steps
    result.left_best = best

    # right phase
    qend = qpos + 2
    steps = 0
    if qpos + 3 < qlen:
        score = best
        q = qpos + 3
        p = dbpos + 3
        while True:
            code = code_at(p)
            steps += 1
            if code >= FIRST_STOP_CODE:
                break
            score += score_of(q, code)
            if score > best:
                best = score
                qend = q
            if best - score > xdrop:
                break
            if q == qlen - 1:
                break
            q += 1
            p += 1
    result.right_steps = steps
    result.best = best
    result.qend = qend
    result.qstart = qstart
    result.reads = reads
    result.record = None
    if best >= threshold:
        if qstart > 0xFF:
            raise ModelError(f"seed q={qpos} p={dbpos}: segment start {qstart} does not fit the record")
        result.record = (qstart, qend - qstart + 1, best, dbpos + (qstart - qpos))
    return result


def word_hit(query, qlen, db, q, p):
    if q < 0 or p < 0 or q + 2 >= qlen or p + 2 >= len(db):
        return False
    for offset in range(3):
        code = db[p + offset]
        if code >= FIRST_STOP_CODE or query[q + offset] != code:
            return False
    return True


def find_seeds(query, qlen, db, low, high):
    """Seeds whose first word starts at a position in [low, high - 3]."""
    index = {}
    for q in range(max(0, min(qlen, ELEMENTS) - 2)):
        key = tuple(query[q:q + 3])
        if all(code < FIRST_STOP_CODE for code in key):
            index.setdefault(key, []).append(q)
    seeds = []
    for p in range(low, high - 2):
        for q in index.get(tuple(db[p:p + 3]), ()):
            if not word_hit(query, qlen, db, q - 1, p - 1):
                seeds.append((q, p))
    return seeds


# tile

class Tile:
    def __init__(self, tile_id):
        self.tile_id = tile_id
        self.profile = [[None] * 24 for _ in range(PROFILE_POSITIONS)]
        self.reset()

    def reset(self):
        self.query = [PAD] * ELEMENTS
        self.qlen = 0
        self.xdrop = 0
        self.threshold = 4095
        self.db = []
        self.drained = 0

    def write(self, kind, addr, data):
        if kind == CFG_QUERY:
            for slot, code in enumerate(unpack_codes(data)):
                element = RESIDUES_PER_WORD * addr + slot
                if element < ELEMENTS:
                    self.query[element] = code
        elif kind in (CFG_PROFILE_LOW, CFG_PROFILE_HIGH):
            if addr >= PROFILE_POSITIONS:
                raise ModelError(f"profile write to position {addr}")
            base = 0 if kind == CFG_PROFILE_LOW else 12
            for slot in range(RESIDUES_PER_WORD):
                self.profile[addr][base + slot] = signed5(data >> (5 * slot))
        elif kind == CFG_THRESHOLDS:
            self.xdrop = (data >> 12) & 0xFF
            self.threshold = data & 0xFFF
        elif kind == CFG_QUERY_LENGTH:
            self.qlen = addr
        else:
            raise ModelError(f"configuration kind {kind}")

    def residue(self, code):
        self.db.append(code)

    def pass_start(self):
        if self.drained != len(self.db):
            raise ModelError("pass start with residues not drained")
        self.db = []
        self.drained = 0

    def drain(self):
        """Records of the residues since the last drain, in database order."""
        records = []
        self.last_seeds = find_seeds(self.query, self.qlen, self.db, self.drained, len(self.db))
        for q, p in self.last_seeds:
            result = extend(self.db, self.profile, self.qlen, self.xdrop,
                            self.threshold, q, p)
            if result.record:
                qstart, length, score, dbpos = result.record
                records.append(record_word(self.tile_id, qstart, length, score, dbpos))
        self.drained = len(self.db)
        return records


# block

class Block:
    """Events out: ("record", word), ("boundary",), ("pass_end", word),
    ("reset",). Records between two other events leave in a free order."""

    def __init__(self):
        self.tiles = [Tile(t) for t in range(TILES)]
        self.events = []
        self.pass_count = 0
        self.reset(event=False)

    def reset(self, event=True):
        # records of the aborted pass may or may not have left
        if event:
            self.flush(boundary=False)
        for tile in self.tiles:
            tile.reset()
        self.pass_open = False
        self.launched = False
        self.packet = None
        self.pass_count = 0
        if event:
            self.events.append(("reset",))

    def targets(self, header):
        if (header >> 55) & 1:
            return self.tiles
        return [self.tiles[(header >> 52) & 7]]

    def flush(self, boundary):
        if not (self.pass_open and self.launched):
            return
        for tile in self.tiles:
            for _ in range(FLUSH_DELIMITERS):
                tile.residue(DELIMITER)
        for tile in self.tiles:
            for word in tile.drain():
                self.events.append(("record", word))
                self.pass_count += 1
        self.launched = False
        if boundary:
            self.events.append(("boundary",))

    def ingress(self, word):
        tag = word >> 60
        if tag == TAG_RESIDUES:
            self.packet = None
            if self.pass_open:
                for code in unpack_codes(word):
                    if code != PAD:
                        for tile in self.tiles:
                            tile.residue(code)
                        self.launched = True
        elif tag == TAG_HEADER:
            self.packet = None
            self.header(word)
        elif tag == TAG_BODY:
            if self.packet:
                self.body(word & ((1 << 60) - 1))

    def header(self, word):
        kind = (word >> 56) & 0xF
        if kind not in (PACKET_QUERY, PACKET_PROFILE, PACKET_THRESHOLDS,
                        PACKET_PASS_START, PACKET_PASS_END):
            raise ModelError(f"packet type {kind} is not specified")
        self.flush(boundary=kind != PACKET_PASS_END)
        if kind == PACKET_QUERY:
            length = (word >> 43) & 0x1FF
            if not 1 <= length <= ELEMENTS:
                raise ModelError(f"query length {length}")
            for tile in self.targets(word):
                tile.write(CFG_QUERY_LENGTH, length, 0)
            self.packet = {"kind": kind, "tiles": self.targets(word), "beat": 0,
                           "beats": QUERY_BEATS, "length": length}
        elif kind == PACKET_PROFILE:
            count = (word >> 35) & 0x1FF
            if not 1 <= count <= PROFILE_POSITIONS:
                raise ModelError(f"profile count {count}")
            self.packet = {"kind": kind, "tiles": self.targets(word), "beat": 0,
                           "beats": 2 * count, "first": (word >> 44) & 0xFF}
        elif kind == PACKET_THRESHOLDS:
            data = (((word >> 44) & 0xFF) << 12) | ((word >> 32) & 0xFFF)
            for tile in self.targets(word):
                tile.write(CFG_THRESHOLDS, 0, data)
        elif kind == PACKET_PASS_START:
            if self.pass_open:
                raise ModelError("pass start inside an open pass is not specified")
            for tile in self.tiles:
                tile.pass_start()
            self.pass_open = True
            self.pass_count = 0
        elif kind == PACKET_PASS_END:
            if not self.pass_open:
                raise ModelError("pass end outside a pass is not specified")
            self.events.append(("pass_end", pass_end_word(self.pass_count)))
            self.pass_open = False

    def body(self, payload):
        packet = self.packet
        beat = packet["beat"]
        if packet["kind"] == PACKET_QUERY:
            codes = unpack_codes(payload)
            codes = [code if RESIDUES_PER_WORD * beat + slot < packet["length"] else PAD
                     for slot, code in enumerate(codes)]
            for tile in packet["tiles"]:
                tile.write(CFG_QUERY, beat, pack_codes(codes))
        else:
            position = packet["first"] + beat // 2
            if position < PROFILE_POSITIONS:
                kind = CFG_PROFILE_LOW if beat % 2 == 0 else CFG_PROFILE_HIGH
                for tile in packet["tiles"]:
                    tile.write(kind, position, payload)
        packet["beat"] = beat + 1
        if packet["beat"] == packet["beats"]:
            self.packet = None


def run_block(words):
    """words: ingress words, or ("reset",) markers. Returns the event list."""
    block = Block()
    for word in words:
        if isinstance(word, tuple):
            block.reset()
        else:
            block.ingress(word)
    return block.events


# ingress word builders

def residue_word(codes):
    codes = list(codes) + [PAD] * (RESIDUES_PER_WORD - len(codes))
    return (TAG_RESIDUES << 60) | pack_codes(codes)


def residue_words(codes):
    return [residue_word(codes[i:i + 12]) for i in range(0, len(codes), 12)]


def header_word(kind, tile=None, fields=0):
    word = (TAG_HEADER << 60) | (kind << 56) | fields
    if tile is None:
        word |= 1 << 55
    else:
        word |= tile << 52
    return word


def body_word(payload):
    return (TAG_BODY << 60) | payload


def query_packet(query, tile=None):
    words = [header_word(PACKET_QUERY, tile, len(query) << 43)]
    padded = list(query) + [PAD] * (RESIDUES_PER_WORD * QUERY_BEATS - len(query))
    for beat in range(QUERY_BEATS):
        words.append(body_word(pack_codes(padded[12 * beat:12 * beat + 12])))
    return words


def profile_packet(rows, first=0, tile=None):
    """rows: per position, 24 scores."""
    words = [header_word(PACKET_PROFILE, tile, (first << 44) | (len(rows) << 35))]
    for row in rows:
        words.append(body_word(pack_codes(row[:12])))
        words.append(body_word(pack_codes(row[12:24])))
    return words


def thresholds_packet(xdrop, threshold, tile=None):
    return [header_word(PACKET_THRESHOLDS, tile, (xdrop << 44) | (threshold << 32))]


def pass_start_packet():
    return [header_word(PACKET_PASS_START)]


def pass_end_packet():
    return [header_word(PACKET_PASS_END)]


def substitution_profile(query, matrix):
    """Profile rows of a query against a 24 x 24 substitution matrix."""
    return [list(matrix[code]) if code < FIRST_STOP_CODE else [0] * 24 for code in query]

# ==========================================================================
# mfmodel.py : reference model of the match-finder rules
# ==========================================================================

from dataclasses import dataclass, field

COMPARE_BYTES = 8
HASH_MULTIPLIER = 0x9E3779B1
TREE_REACH = 2047
MIN_MATCH = 4
MAX_PAIRS = 7


# --------------------------------------------------------------------------
# Configuration and results
# --------------------------------------------------------------------------

@dataclass(frozen=True)
class Config:
    enable: int = 1
    window: int = 7168
    depth: int = 16
    target: int = 64
    rep0: int = 1
    rep1: int = 4
    rep2: int = 8

    def register_values(self):
        return [self.enable, self.window, self.depth, self.target,
                self.rep0, self.rep1, self.rep2]


@dataclass
class Record:
    position: int
    pairs: list = field(default_factory=list)
    end: bool = False


@dataclass
class JobResult:
    length: int
    records: list
    steps: int


def hash_word(data, position):
    word = int.from_bytes(data[position:position + 4], "little")
    return ((word * HASH_MULTIPLIER) & 0xFFFFFFFF) >> 22


# --------------------------------------------------------------------------
# One job
# --------------------------------------------------------------------------

def run_job(data, config, compare_bytes=COMPARE_BYTES, trace=None):
    """Return the records and step count of one job.

    Positions are relative to the job start S. When trace is a list, one
    tuple (p, candidate, proved length, repeat code) is appended for every
    step, with code 0 for a tree node.
    """
    data = bytes(data)
    length = len(data)
    end_record = Record(position=length, end=True)
    if not config.enable:
        return JobResult(length, [end_record], 0)

    heads = {}
    links = {}
    reps = [config.rep0, config.rep1, config.rep2]
    parse_point = 0
    steps = 0
    records = []

    for p in range(length - 3):
        limit = min(config.target, length - p)
        matches = []

        def compare(candidate, proved, code):
            nonlocal steps
            while True:
                steps += 1
                if trace is not None:
                    trace.append((p, candidate, proved, code))
                count = min(compare_bytes, limit - proved)
                for index in range(count):
                    theirs = data[candidate + proved + index]
                    ours = data[p + proved + index]
                    if theirs != ours:
                        return proved + index, theirs < ours
                proved += count
                if proved == limit:
                    return proved, None

        def note(match_length, offset, code):
            if match_length < MIN_MATCH:
                return
            if matches and match_length <= matches[-1][0]:
                return
            matches.append((match_length, offset, code))
            if len(matches) > MAX_PAIRS:
                del matches[0]

        # hash and head update
        bucket = hash_word(data, p)
        head = heads.get(bucket)
        heads[bucket] = p

        # repeat tests
        finished = False
        for code, offset in enumerate(reps, start=1):
            if 1 <= offset <= min(config.window, p):
                match_length, _ = compare(p - offset, 0, code)
                note(match_length, offset, code)
                if match_length == limit:
                    finished = True
                    break

        # tree walk
        open_smaller = (p, 0)
        open_larger = (p, 1)
        if not finished:
            reach = min(config.window, TREE_REACH, p)
            smaller_length = 0
            larger_length = 0
            candidate = head
            visited = 0
            while candidate is not None and 1 <= p - candidate <= reach and visited < config.depth:
                visited += 1
                match_length, candidate_smaller = compare(candidate, min(smaller_length, larger_length), 0)
                note(match_length, p - candidate, 0)
                if match_length == limit:
                    break
                if candidate_smaller:
                    links[open_smaller] = candidate
                    smaller_length = match_length
                    open_smaller = (candidate, 1)
                    candidate = links.get((candidate, 1))
                else:
                    links[open_larger] = candidate
                    larger_length = match_length
                    open_larger = (candidate, 0)
                    candidate = links.get((candidate, 0))
        links[open_smaller] = None
        links[open_larger] = None

        if matches:
            records.append(Record(position=p, pairs=list(matches)))

        # greedy parse and repeat update
        if p == parse_point:
            if matches:
                match_length, offset, code = matches[-1]
                parse_point = p + match_length
                if code == 0:
                    reps = [offset, reps[0], reps[1]]
                elif code == 2:
                    reps = [reps[1], reps[0], reps[2]]
                elif code == 3:
                    reps = [reps[2], reps[0], reps[1]]
            else:
                parse_point = p + 1

    records.append(end_record)
    return JobResult(length, records, steps)


# --------------------------------------------------------------------------
# Record format
# --------------------------------------------------------------------------

def encode_record(context, record):
    value = context & 0xF
    value |= len(record.pairs) << 4
    value |= int(record.end) << 7
    value |= (record.position & 0xFFFFFFFF) << 8
    for index, (match_length, offset, code) in enumerate(record.pairs):
        pair = match_length | (offset << 8) | (code << 21)
        value |= pair << (40 + 24 * index)
    return value


def decode_record(value):
    context = value & 0xF
    count = (value >> 4) & 0x7
    record = Record(position=(value >> 8) & 0xFFFFFFFF, end=bool((value >> 7) & 1))
    for index in range(count):
        pair = (value >> (40 + 24 * index)) & 0xFFFFFF
        record.pairs.append((pair & 0xFF, (pair >> 8) & 0x1FFF, (pair >> 21) & 0x3))
    return context, record

"""Bit-exact reference model of the Pewter-VD detector and its register file.

A run is given as per-cycle port drive and a list of AXI operations, and the
model returns every expected output with the cycle in which it is seen.
"""

from collections import namedtuple

NUM_CLASSES = 4

MIN_DELAY = 8
MAX_DELAY = 512
PERIOD = 256

PTARGET = 0
FTARGET0 = 1
FTARGET1 = 2
DELAY = 3
COEF0 = 4

OKAY = 0
SLVERR = 2

WRITE = 1
READ = 2


def register_masks(num_classes):
    return [0x00FFFFFF, 0xFFFFFFFF, 0x000000FF, 0x000003FF] + [0x00FFFFFF] * num_classes


def reset_registers(num_classes):
    return [0x00183018, 0x18201808, 0x00000008, 0x00000100] + [0] * num_classes


# arithmetic

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def byte(word, index):
    return signed(word >> (8 * index), 8)


def symbol(bit):
    return 2 * bit - 1


def sign(value):
    return (value > 0) - (value < 0)


def clamp_delay(delay):
    return max(MIN_DELAY, min(MAX_DELAY, delay))


def step_metric(error):
    # |e| is clamped to 91 before the square, as in the hardware
    magnitude = min(abs(error), 91)
    return min((magnitude * magnitude) >> 6, 127)


def branch_metric(error0, error1):
    return min(step_metric(error0) + step_metric(error1), 127)


# compare rules

def beats9(candidate_i, candidate_j):
    return signed(candidate_i - candidate_j, 9) < 0


def ties9(candidate_i, candidate_j):
    return (candidate_i - candidate_j) % 512 == 0


def compare10(metric_i, branch_i, metric_j, branch_j):
    # sign-extended 9-bit path difference plus branch difference, in 10 bits
    return signed(signed(metric_i - metric_j, 9) + branch_i - branch_j, 10)


def beats10(metric_i, branch_i, metric_j, branch_j):
    return compare10(metric_i, branch_i, metric_j, branch_j) < 0


def ties10(metric_i, branch_i, metric_j, branch_j):
    return compare10(metric_i, branch_i, metric_j, branch_j) == 0


def select(count, beats, ties):
    winners = [i for i in range(count)
               if all(beats(i, j) or ties(i, j) for j in range(count) if j != i)]
    if not winners:
        raise ValueError("no candidate beats or ties every other")
    return winners[0]


# configuration

Config = namedtuple("Config", "prelim_ideal final_ideal coef")


def prelim_ideal_table(ptarget):
    taps = [byte(ptarget, k) for k in range(3)]
    table = []
    for index in range(8):
        bits = [(index >> 2) & 1, (index >> 1) & 1, index & 1]
        table.append(sum(tap * symbol(bit) for tap, bit in zip(taps, bits)))
    return table


def final_ideal_table(ftarget0, ftarget1):
    taps = [byte(ftarget0, k) for k in range(4)] + [byte(ftarget1, 0)]
    table = []
    for index in range(32):
        bits = [(index >> (4 - k)) & 1 for k in range(5)]
        table.append(sum(tap * symbol(bit) for tap, bit in zip(taps, bits)))
    return table


_config_cache = {}


def core_config(registers):
    key = tuple(registers)
    if key not in _config_cache:
        coef = [tuple(byte(word, k) for k in range(3)) for word in registers[COEF0:]]
        _config_cache[key] = Config(prelim_ideal_table(registers[PTARGET]),
                                    final_ideal_table(registers[FTARGET0], registers[FTARGET1]),
                                    coef)
    return _config_cache[key]


# preliminary detector

def best_state(metrics):
    low = 1 if beats9(metrics[1], metrics[0]) else 0
    high = 3 if beats9(metrics[3], metrics[2]) else 2
    return high if beats9(metrics[high], metrics[low]) else low


def prelim_metrics(sample0, sample1, table):
    metrics = [[0] * 4 for _ in range(4)]
    for state in range(4):
        new1, new0 = state >> 1, state & 1
        for pred in range(4):
            old1, old0 = pred >> 1, pred & 1
            ideal0 = table[(new0 << 2) | (old1 << 1) | old0]
            ideal1 = table[(new1 << 2) | (new0 << 1) | old1]
            metrics[state][pred] = branch_metric(sample0 - ideal0, sample1 - ideal1)
    return metrics


def prelim_detect(samples, config_at, count=None):
    """Early decisions of the pairs whose decisions are known within the run."""
    path = [0] * 4
    survivor = [0] * 4
    decisions = []
    for t, (sample0, sample1) in enumerate(samples):
        metrics = prelim_metrics(sample0, sample1, config_at(t).prelim_ideal)

        new_path = [0] * 4
        new_survivor = [0] * 4
        for state in range(4):
            candidates = [(path[pred] + metrics[state][pred]) % 512 for pred in range(4)]
            winner = select(4, lambda i, j: beats9(candidates[i], candidates[j]),
                            lambda i, j: ties9(candidates[i], candidates[j]))
            new_path[state] = candidates[winner]
            new_survivor[state] = ((survivor[winner] << 2) | state) & 0xFF
        path, survivor = new_path, new_survivor

        if t >= 3:
            decisions.append(survivor[best_state(path)] >> 6)
        if count is not None and len(decisions) >= count:
            break
    return decisions


# loop-error unit

def loop_errors(samples, decisions, config_at):
    """(timing, gain, baseline) of each pair, its ideal values taken in step t + 7."""
    result = []
    last_bits = 0
    last_sample = 0
    last_ideal = 0
    for t, decision in enumerate(decisions):
        sample0, sample1 = samples[t]
        table = config_at(t + 7).prelim_ideal
        bit0, bit1 = decision & 1, decision >> 1
        old1, old0 = last_bits >> 1, last_bits & 1
        ideal0 = table[(bit0 << 2) | (old1 << 1) | old0]
        ideal1 = table[(bit1 << 2) | (bit0 << 1) | old1]
        error0 = sample0 - ideal0
        error1 = sample1 - ideal1

        baseline = sat((error0 + error1) >> 1, 8)
        gain = sat((sign(ideal0) * error0 + sign(ideal1) * error1) >> 1, 8)
        timing = sat((sample0 * last_ideal - last_sample * ideal0
                      + sample1 * ideal0 - sample0 * ideal1) >> 7, 8)
        result.append((timing, gain, baseline))

        # the previous pair's ideal value is kept as formed in its own step, not
        # recomputed, so a table change splits the timing products of one pair
        last_bits = decision
        last_sample = sample1
        last_ideal = ideal1
    return result


# final detector

def filter_outputs(samples, decisions, delay, config_at, num_classes, count):
    """Filter outputs z[sample][class] of the first count pairs."""
    outputs = []
    bits = [0, 0, 0, 0]
    noise = [0, 0, 0, 0]
    for t in range(count):
        sample0, sample1 = samples[t]
        bit0, bit1 = decisions[t] & 1, decisions[t] >> 1

        # noise estimates
        table = config_at(t + delay + 8).final_ideal
        pattern0 = (bit0 << 4) | (bits[0] << 3) | (bits[1] << 2) | (bits[2] << 1) | bits[3]
        pattern1 = (bit1 << 4) | (bit0 << 3) | (bits[0] << 2) | (bits[1] << 1) | bits[2]
        noise0 = sat(sample0 - table[pattern0], 8)
        noise1 = sat(sample1 - table[pattern1], 8)

        # predictors
        coef = config_at(t + delay + 9).coef
        z0 = []
        z1 = []
        for c1, c2, c3 in coef[:num_classes]:
            z0.append(sample0 - ((c1 * noise[0] + c2 * noise[1] + c3 * noise[2]) >> 7))
            z1.append(sample1 - ((c1 * noise0 + c2 * noise[0] + c3 * noise[1]) >> 7))
        outputs.append((z0, z1))

        bits = [bit1, bit0, bits[0], bits[1]]
        noise = [noise1, noise0, noise[0], noise[1]]
    return outputs


def final_metrics(z0, z1, table, num_classes):
    shift = 5 - (num_classes.bit_length() - 1)
    metrics = [[0] * 4 for _ in range(16)]
    for state in range(16):
        new1, new0 = state >> 3, (state >> 2) & 1
        for index in range(4):
            pred = ((state & 3) << 2) | index
            pattern0 = (new0 << 4) | pred
            pattern1 = (new1 << 4) | (new0 << 3) | (pred >> 1)
            error0 = z0[pattern0 >> shift] - table[pattern0]
            error1 = z1[pattern1 >> shift] - table[pattern1]
            metrics[state][index] = branch_metric(error0, error1)
    return metrics


def final_acs(outputs, delay, config_at, num_classes, beats=beats10, ties=ties10):
    """Decision words, one list of 16 predecessor indices per pair."""
    path = [0] * 16
    words = []
    for t, (z0, z1) in enumerate(outputs):
        metrics = final_metrics(z0, z1, config_at(t + delay + 11).final_ideal, num_classes)
        new_path = [0] * 16
        word = [0] * 16
        for state in range(16):
            preds = [((state & 3) << 2) | index for index in range(4)]
            branch = metrics[state]
            winner = select(4,
                            lambda i, j: beats(path[preds[i]], branch[i], path[preds[j]], branch[j]),
                            lambda i, j: ties(path[preds[i]], branch[i], path[preds[j]], branch[j]))
            new_path[state] = (path[preds[winner]] + branch[winner]) % 512
            word[state] = winner
        path = new_path
        words.append(word)
    return words


def traceback(words):
    """Final decisions of every period whose following period is complete."""
    decided = []
    for period in range(len(words) // PERIOD - 1):
        state = 0
        for j in range(PERIOD * (period + 2) - 1, PERIOD * (period + 1) - 1, -1):
            state = ((state & 3) << 2) | words[j][state]
        block = [0] * PERIOD
        for j in range(PERIOD * (period + 1) - 1, PERIOD * period - 1, -1):
            block[j - PERIOD * period] = (state >> 2) & 3
            state = ((state & 3) << 2) | words[j][state]
        decided.extend(block)
    return decided


def detect(samples, delay, config_at, num_classes=NUM_CLASSES, steps=None):
    """Pair-level outputs of one core segment.

    config_at(k) gives the configuration used by a stage loaded at the end
    of step k.  Returns the early decisions, loop errors and final decisions
    of every pair whose output is loaded before step `steps`.
    """
    steps = len(samples) if steps is None else steps
    early_count = max(0, steps - 6)
    loop_count = max(0, steps - 8)
    word_count = max(0, steps - delay - 13)
    final_count = max(0, steps - delay - 1039)

    decisions = prelim_detect(samples, config_at, max(early_count, word_count))
    early = decisions[:early_count]
    loop = loop_errors(samples, decisions[:loop_count], config_at)
    outputs = filter_outputs(samples, decisions, delay, config_at, num_classes, word_count)
    words = final_acs(outputs, delay, config_at, num_classes)
    final = traceback(words)[:final_count]
    return early, loop, final


# register file

Operation = namedtuple("Operation", "issue kind address data strobe ready_delay")
Result = namedtuple("Result", "operation response data cut update")


def register_index(address, num_classes):
    index = (address & 0xFF) >> 2
    return index if index < COEF0 + num_classes else None


def strobe_mask(strobe):
    return sum(0xFF << (8 * k) for k in range(4) if (strobe >> k) & 1)


def aclk_resets(drive):
    """(assert edge, release edge) of each aresetn pulse, in clk edges."""
    pulses = []
    low_since = None
    for edge in range(2, len(drive) + 1, 2):
        level = (drive[edge - 1] >> 30) & 1
        if not level and low_since is None:
            low_since = edge
        elif level and low_since is not None:
            pulses.append((low_since, edge))
            low_since = None
    if low_since is not None:
        pulses.append((low_since, None))
    return pulses


def register_file(drive, operations, num_classes=NUM_CLASSES):
    """Results of the AXI operations and the register history.

    The history is a list of (edge, registers), registers holding from the
    cycle that begins at that clk edge.
    """
    masks = register_masks(num_classes)
    pulses = aclk_resets(drive)
    if not pulses or pulses[0][0] > 2:
        raise ValueError("run must begin with aresetn low")

    # port register and both tree levels released
    def live(edge):
        return all(edge < low or (high is not None and edge >= high + 4) for low, high in pulses)

    updates = [(low + 6, None, None, None) for low, _ in pulses]
    results = []
    free = {WRITE: 0, READ: 0}
    for op in operations:
        if op.issue % 2:
            raise ValueError("operation issued in an odd cycle: %r" % (op,))
        accept = op.issue + 2
        if accept < free[op.kind] or not live(accept):
            raise ValueError("operation would wait: %r" % (op,))
        index = register_index(op.address, num_classes)
        response = OKAY if index is not None else SLVERR
        loaded = accept + 6
        done = loaded + 2 * op.ready_delay + 2

        # a reset may cut an operation from its transfer edge until two aclk cycles before its response transfers
        cuts = [low for low, _ in pulses if accept < low < done]
        if cuts and not accept + 4 <= cuts[0] <= done - 4:
            raise ValueError("reset too close to a handshake: %r" % (op,))
        cut = bool(cuts)
        free[op.kind] = cuts[0] if cut else done

        if op.kind == WRITE:
            lost = cut and cuts[0] < loaded
            if index is not None and op.strobe and not lost:
                updates.append((loaded, index, strobe_mask(op.strobe), op.data))
        results.append(Result(op, response, op.data, cut, loaded))

    # resets ahead of writes at one edge
    updates.sort(key=lambda item: (item[0], item[1] is not None))
    history = [(0, reset_registers(num_classes))]
    for edge, index, mask, data in updates:
        if index is None:
            registers = reset_registers(num_classes)
        else:
            registers = list(history[-1][1])
            registers[index] = ((registers[index] & ~mask) | (data & mask)) & masks[index]
        if history[-1][0] == edge:
            history[-1] = (edge, registers)
        else:
            history.append((edge, registers))

    # read data is the value in the cycle before it is loaded
    for k, result in enumerate(results):
        if result.operation.kind == READ:
            index = register_index(result.operation.address, num_classes)
            value = 0
            if index is not None and not result.cut:
                value = registers_at(history, result.update - 1)[index]
            results[k] = result._replace(data=value)
    return results, history


def registers_at(history, cycle):
    current = history[0][1]
    for edge, registers in history:
        if edge > cycle:
            break
        current = registers
    return current


# cycle level

Outputs = namedtuple("Outputs", "early loop final axi segments")


def core_segments(drive):
    """(release edge R', next assert edge R or None) of each core reset release."""
    port = [None] + [(row >> 31) & 1 for row in drive]
    if port[1]:
        raise ValueError("run must begin with rst_n low")
    segments = []
    for edge in range(2, len(drive)):
        if port[edge] and not port[edge - 1]:
            end = next((e for e in range(edge + 1, len(drive)) if not port[e]), None)
            segments.append((edge, end))
    return segments


def simulate(drive, operations, num_classes=NUM_CLASSES):
    """Expected outputs of a run as (cycle, value) lists, in cycle order."""
    cycles = len(drive)
    results, history = register_file(drive, operations, num_classes)
    early, loop, final = [], [], []
    segments = []

    for release, end in core_segments(drive):
        last = cycles - 1 if end is None else min(end, cycles - 1)
        edges = [e for e in range(release + 2, last + 1) if (drive[e - 1] >> 29) & 1]
        # DELAY is taken at edge R' + 2 from the register of the cycle before
        delay = clamp_delay(registers_at(history, release + 1)[DELAY])
        segments.append(dict(release=release, end=end, delay=delay, edges=edges))
        if not edges:
            continue
        samples = [(signed(drive[e - 1], 8), signed(drive[e - 1] >> 8, 8)) for e in edges]

        # a stage loaded at the end of step k uses the registers of cycle e_k - 1
        def config_at(step, edges=edges):
            edge = edges[min(step, len(edges) - 1)]
            return core_config(registers_at(history, edge - 1))

        pd, le, fd = detect(samples, delay, config_at, num_classes, len(edges))

        # results loaded after the next reset edge are cleared
        def keep(items, offset, target):
            for k, value in enumerate(items):
                cycle = edges[k + offset] + 1
                if cycle <= last:
                    target.append((cycle, value))

        keep(pd, 6, early)
        keep(le, 8, loop)
        keep(fd, delay + 1039, final)
        segments[-1]["samples"] = samples

    return Outputs(early, loop, final, results, segments)

#!/usr/bin/env python3
# ============================================================================
# idft_unit.py : inverse DFT engine unit tests against the model
# ============================================================================

import argparse
import pathlib
import random
import subprocess
import sys
import tempfile

sys.dont_write_bytecode = True

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
RTL = ROOT / "rtl"
sys.path.insert(0, str(ROOT / "model"))

import ldm_model  # noqa: E402

ARITHMETIC = ["ldm_idft_booth.sv", "ldm_idft_partial.sv"]


# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------


def build(top, sources, build_dir):
    output = build_dir / top
    command = ["verilator", "--binary", "--timing", "-j", "4", "--assert",
               "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "--top-module", top, "-Mdir", str(output),
               "-o", top] + [str(source) for source in sources]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return output / top


def run(executable, *arguments):
    """Runs a Verilator model with registers that have no reset started at random."""
    randomize = ["+verilator+rand+reset+2", f"+verilator+seed+{random.randint(1, 1 << 30)}"]
    result = subprocess.run([str(executable)] + randomize + list(arguments),
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(result.stdout + result.stderr)
    return result.stdout


# ---------------------------------------------------------------------------
# Twiddle generator
# ---------------------------------------------------------------------------


def test_twiddle_tables():
    """The tables in ldm_twiddle must be the ones the table script writes."""
    sys.path.insert(0, str(HERE))
    import twiddle_tables
    expected = twiddle_tables.coarse_lines() + twiddle_tables.fine_lines()
    text = (RTL / "ldm_twiddle.sv").read_text().splitlines()
    missing = [line for line in expected if line not in text]
    print(f"twiddle tables: {len(expected)} entries, {len(missing)} not in ldm_twiddle.sv")
    return len(missing)


def test_twiddle(build_dir, sizes):
    sources = [RTL / name for name in ARITHMETIC + ["ldm_twiddle.sv"]]
    executable = build("tb_twiddle", sources + [HERE / "tb_twiddle.sv"], build_dir)
    vectors = []
    for n_prb in sizes:
        n_points = 12 * n_prb
        step = ldm_model.phase_step(n_points)
        vectors += [(n_points, step, e) for e in range(n_points)]
    stimulus = build_dir / "twiddle_in.txt"
    response = build_dir / "twiddle_out.txt"
    stimulus.write_text("".join(f"{step} {e}\n" for _, step, e in vectors))
    run(executable, f"+input={stimulus}", f"+output={response}")
    results = [tuple(int(v) for v in line.split()) for line in response.read_text().splitlines()]
    failures = 0
    if len(results) != len(vectors):
        print(f"twiddle: {len(results)} results for {len(vectors)} indices")
        return 1
    for (n_points, _, e), got in zip(vectors, results):
        expected = ldm_model.twiddle(e, n_points)
        if got != expected:
            if failures < 10:
                print(f"twiddle N={n_points} e={e}: got {got}, expected {expected}")
            failures += 1
    print(f"twiddle: {len(vectors)} indices over {len(sizes)} sizes, {failures} mismatches")
    return failures


# ---------------------------------------------------------------------------
# Butterfly core
# ---------------------------------------------------------------------------

RADIX_CODE = {2: 0, 3: 1, 4: 2, 5: 3}
INPUT_ORDER = {5: [1, 4, 2, 3, 0], 3: [1, 2, 0], 4: [0, 1, 2, 3]}
SLOT_WORD = {5: [0, 1, 4, 2, 3], 3: [0, 1, 2], 4: [0, 1, 2, 3], 2: [0, 1]}
FIRST_STORE = 8


def word(point):
    return (point[0] & 0xFFFF) | ((point[1] & 0xFFFF) << 16)


def butterfly_outputs(inputs, radix, shift, twiddles, last):
    constants = [ldm_model.butterfly_constant(m, radix) for m in range(radix)]
    outputs = []
    for t in range(radix):
        acc_re = acc_im = 0
        for s in range(radix):
            product = ldm_model.cmul(inputs[s], constants[(s * t) % radix])
            acc_re += product[0]
            acc_im += product[1]
        y = (ldm_model.sat(ldm_model.rnd(acc_re, 15 + shift), 16),
             ldm_model.sat(ldm_model.rnd(acc_im, 15 + shift), 16))
        if not last:
            z = ldm_model.cmul(y, twiddles[t])
            y = (ldm_model.sat(ldm_model.rnd(z[0], 15), 16),
                 ldm_model.sat(ldm_model.rnd(z[1], 15), 16))
        outputs.append(y)
    return outputs


def random_point(extreme):
    if extreme:
        return (random.choice([-32768, 32767, -32767]), random.choice([-32768, 32767, -32767]))
    return (random.randint(-32768, 32767), random.randint(-32768, 32767))


def butterfly_case(radix, last, shift, count, extreme):
    """Cycle lines and expected (cycle, lane, word, position, block_end, final, re, im)."""
    lines = []
    expected = []
    idle = [0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0]

    def twiddle_at(cycle, lane, value):
        while len(lines) <= cycle:
            lines.append(list(idle))
        lines[cycle][8 + 2 * lane] = value[0] & 0xFFFF if value[0] >= 0 else value[0]
        lines[cycle][9 + 2 * lane] = value[1]

    def emit(cycle, fields):
        while len(lines) <= cycle:
            lines.append(list(idle))
        for i, value in enumerate(fields):
            lines[cycle][i] = value

    cycle = 3
    for number in range(count):
        position = random.randint(0, 3)
        block_end = random.randint(0, 1)
        twiddles = [[(random.randint(-32767, 32767), random.randint(-32767, 32767))
                     for _ in range(radix)] for _ in range(2)]
        if not last:
            lanes = [[random_point(extreme) for _ in range(radix)] for _ in range(2)]
            for i, s in enumerate(INPUT_ORDER[radix]):
                emit(cycle + i, [1, 1, i, int(i == radix - 1), position, block_end,
                                 word(lanes[0][s]), word(lanes[1][s])])
            final = {0: cycle + radix - 1, 1: cycle + radix - 1}
            cycle += radix
            active = [0, 1]
        else:
            lane = number % 2
            inputs = [random_point(extreme) for _ in range(radix)]
            lanes = {lane: inputs}
            for i in range(radix // 2):
                valid = [0, 0]
                valid[lane] = 1
                emit(cycle + i, valid + [i, int(i == radix // 2 - 1), position, block_end,
                                         word(inputs[2 * i]), word(inputs[2 * i + 1])])
            final = {lane: cycle + radix // 2 - 1}
            # a core takes a new butterfly every radix cycles, the two alternate
            cycle += radix // 2
            active = [lane]
        for lane in active:
            outputs = butterfly_outputs(lanes[lane], radix, shift, twiddles[lane], last)
            for i, t in enumerate(SLOT_WORD[radix]):
                twiddle_at(final[lane] + 4 + i, lane, twiddles[lane][t])
                expected.append((final[lane] + FIRST_STORE - 1 + i, lane, t, position, block_end,
                                 int(i == radix - 1), outputs[t][0], outputs[t][1]))
    lines += [list(idle) for _ in range(20)]
    return lines, sorted(expected)


def test_butterfly(build_dir, count):
    sources = [RTL / name for name in ["ldm_pkg.sv"] + ARITHMETIC + ["ldm_butterfly.sv"]]
    executable = build("tb_butterfly", sources + [HERE / "tb_butterfly.sv"], build_dir)
    failures = 0
    cases = 0
    for radix, last in ((5, False), (3, False), (4, False), (4, True), (2, True)):
        for shift in range(5):
            for extreme in (False, True):
                lines, expected = butterfly_case(radix, last, shift, count, extreme)
                stimulus = build_dir / "butterfly_in.txt"
                response = build_dir / "butterfly_out.txt"
                stimulus.write_text("".join(" ".join(str(v) for v in line) + "\n"
                                            for line in lines))
                run(executable, f"+input={stimulus}", f"+output={response}",
                    f"+radix={RADIX_CODE[radix]}", f"+last={int(last)}", f"+shift={shift}")
                got = sorted(tuple(int(v) for v in line.split())
                             for line in response.read_text().splitlines())
                cases += 1
                if got != expected:
                    failures += 1
                    if failures <= 3:
                        print(f"butterfly radix {radix} last {last} shift {shift}: "
                              f"{len(got)} outputs, {len(expected)} expected")
                        for a, b in zip(got, expected):
                            if a != b:
                                print(f"  got {a}")
                                print(f"  exp {b}")
                                break
    print(f"butterfly: {cases} runs of {count} butterflies, {failures} failing runs")
    return failures


# ---------------------------------------------------------------------------
# Engine
# ---------------------------------------------------------------------------

ENGINE = ["ldm_pkg.sv"] + ARITHMETIC + [
    "ldm_twiddle.sv", "ldm_butterfly.sv", "ldm_idft_plan.sv", "ldm_idft_reader.sv",
    "ldm_idft_index.sv", "ldm_idft_writer.sv", "ldm_idft_drain.sv", "ldm_sram_wb.sv",
    "ldm_idft.sv"]


def engine_job(n_prb, kind):
    n_points = 12 * n_prb
    if kind == "random":
        points = [random_point(False) for _ in range(n_points)]
    elif kind == "minimum":
        points = [(-32768, -32768)] * n_points
    elif kind == "extreme":
        points = [random_point(True) for _ in range(n_points)]
    elif kind == "small":
        points = [(random.randint(-40, 40), random.randint(-40, 40)) for _ in range(n_points)]
    else:
        points = [(0, 0)] * n_points
    in_max = max(max(abs(i), abs(q)) for i, q in points)
    return n_prb, points, in_max


def run_engine(executable, build_dir, jobs, ready_percent, gap, extra=()):
    stimulus = build_dir / "engine_in.txt"
    response = build_dir / "engine_out.txt"
    lines = [f"{len(jobs)} {ready_percent}"]
    for n_prb, points, in_max in jobs:
        index = ldm_model.SIZES.index(n_prb)
        lines.append(f"{index} {12 * n_prb} {in_max} {gap()}")
        lines += [f"{i} {q}" for i, q in points]
    stimulus.write_text("\n".join(lines) + "\n")
    output = run(executable, f"+input={stimulus}", f"+output={response}", *extra)
    starts = {}
    accepted = {}
    drained = {}
    current = None
    for line in response.read_text().splitlines():
        fields = line.split()
        if fields[0] == "start":
            starts[int(fields[1])] = int(fields[2])
        elif fields[0] == "accept":
            accepted[int(fields[1])] = int(fields[2])
        elif fields[0] == "job":
            current = int(fields[1])
            drained[current] = {"exponent": int(fields[2]), "points": [], "complete": False}
        elif fields[0] == "end":
            drained[current]["complete"] = True
            current = None
        else:
            drained[current]["points"].append((int(fields[0]), int(fields[1])))
    return starts, accepted, drained, output


def check_engine(jobs, drained, label, required=None):
    """Every complete drain must match; the required jobs must be complete."""
    failures = 0
    for number, (n_prb, points, in_max) in enumerate(jobs):
        got = drained.get(number)
        if required is not None and number not in required:
            if got is None or not got["complete"]:
                continue
        expected, exponent, _, _ = ldm_model.idft(points, in_max)
        if got is None or not got["complete"]:
            print(f"{label}: job {number} (N={12 * n_prb}) not drained")
            failures += 1
        elif got["points"] != expected or got["exponent"] != exponent:
            wrong = sum(1 for a, b in zip(got["points"], expected) if a != b)
            print(f"{label}: job {number} N={12 * n_prb} exponent {got['exponent']} "
                  f"(expected {exponent}), {wrong} of {len(expected)} points differ, "
                  f"{len(got['points'])} drained")
            failures += 1
    return failures


def test_engine(build_dir):
    executable = build("tb_idft", [RTL / name for name in ENGINE]
                       + [HERE.parent / "front" / "ICGx1_ASAP7_75t_R.sv", HERE / "fakeram7_256x256.sv", HERE / "tb_idft.sv"], build_dir)
    failures = 0
    runs = [
        ("random, drain_ready high", [engine_job(n, "random") for n in ldm_model.SIZES],
         100, lambda: 0),
        ("extreme, 60% ready", [engine_job(n, "extreme") for n in ldm_model.SIZES], 60,
         lambda: random.randint(0, 3)),
        ("all -32768, 30% ready", [engine_job(n, "minimum") for n in ldm_model.SIZES], 30,
         lambda: random.randint(0, 40)),
        ("small and zero, 80% ready",
         [engine_job(n, random.choice(["small", "zero"])) for n in ldm_model.SIZES], 80,
         lambda: random.randint(0, 2000)),
    ]
    for label, jobs, ready, gap in runs:
        starts, _, drained, _ = run_engine(executable, build_dir, jobs, ready, gap)
        found = check_engine(jobs, drained, label)
        if sorted(starts) != list(range(len(jobs))):
            print(f"{label}: weight_start came for jobs {sorted(starts)}")
            found += 1
        print(f"engine {label}: {len(jobs)} jobs, {found} failing")
        failures += found

    # A reset in stage 1, in a later stage and in the drain of the first job
    # drops the jobs in flight; every job accepted after it must come out right.
    for reset_at in (400, 3000, 6100):
        jobs = [engine_job(160, "random")] + [engine_job(n, "random")
                                              for n in random.sample(ldm_model.SIZES, 6)]
        _, accepted, drained, _ = run_engine(executable, build_dir, jobs, 70, lambda: 0,
                                             [f"+reset_at={reset_at}"])
        after = {n for n, cycle in accepted.items() if cycle > reset_at}
        found = check_engine(jobs, drained, f"reset at cycle {reset_at}", after)
        complete = sum(1 for record in drained.values() if record["complete"])
        print(f"engine reset at cycle {reset_at}: {len(after)} jobs accepted after it, "
              f"{complete} drained in all, {found} failing")
        failures += found

    jobs = [engine_job(160, "random") for _ in range(4)]
    starts, _, drained, _ = run_engine(executable, build_dir, jobs, 100, lambda: 0)
    found = check_engine(jobs, drained, "1920 points back to back")
    periods = [starts[n + 1] - starts[n] for n in range(len(jobs) - 1)]
    print(f"engine 1920 points back to back: {found} failing, cycles from one stage-1 "
          f"start to the next: {periods}")
    failures += found
    if max(periods) > 6000:
        print("engine 1920 points: more than 6,000 cycles per job")
        failures += 1
    return failures


def test_four_state(build_dir):
    """A few jobs under Icarus, where the testbench flags unknown control outputs."""
    executable = build_dir / "tb_idft_icarus"
    command = ["iverilog", "-g2012", "-o", str(executable)]
    command += [str(RTL / name) for name in ENGINE]
    command += [str(HERE.parent / "front" / "ICGx1_ASAP7_75t_R.sv"), str(HERE / "fakeram7_256x256.sv"), str(HERE / "tb_idft.sv")]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print("four-state: Icarus could not compile the engine")
        print(result.stderr.strip())
        return 1
    jobs = [engine_job(n, "extreme") for n in (1, 3, 5, 27, 40)]
    stimulus = build_dir / "four_state_in.txt"
    response = build_dir / "four_state_out.txt"
    lines = [f"{len(jobs)} 70"]
    for n_prb, points, in_max in jobs:
        lines.append(f"{ldm_model.SIZES.index(n_prb)} {12 * n_prb} {in_max} 0")
        lines += [f"{i} {q}" for i, q in points]
    stimulus.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["vvp", "-n", str(executable), f"+input={stimulus}",
                             f"+output={response}"], capture_output=True, text=True)
    errors = [line for line in result.stdout.splitlines() if "ERROR" in line.upper()]
    drained = {}
    current = None
    for line in response.read_text().splitlines():
        fields = line.split()
        if fields[0] == "job":
            current = int(fields[1])
            drained[current] = {"exponent": int(fields[2]), "points": [], "complete": False}
        elif fields[0] == "end":
            drained[current]["complete"] = True
        elif fields[0] not in ("start", "accept"):
            drained[current]["points"].append((int(fields[0]), int(fields[1])))
    failures = check_engine(jobs, drained, "four-state") + len(errors)
    for line in errors[:5]:
        print(f"four-state: {line}")
    print(f"four-state: {len(jobs)} jobs under Icarus, {failures} failing")
    return failures


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tests", nargs="*",
                        default=["twiddle", "butterfly", "engine", "four-state"])
    parser.add_argument("--build", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    build_dir = arguments.build or pathlib.Path(tempfile.mkdtemp(prefix="idft_unit_"))
    build_dir.mkdir(parents=True, exist_ok=True)
    random.seed(arguments.seed)

    passed = 0
    failed = 0
    for name in arguments.tests:
        if name == "twiddle":
            failures = test_twiddle_tables() + test_twiddle(build_dir, ldm_model.SIZES)
        elif name == "butterfly":
            failures = test_butterfly(build_dir, 200)
        elif name == "engine":
            failures = test_engine(build_dir)
        elif name == "four-state":
            failures = test_four_state(build_dir)
        else:
            raise SystemExit(f"unknown test {name}")
        if failures:
            failed += 1
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

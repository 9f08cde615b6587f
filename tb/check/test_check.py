#!/usr/bin/env python3
"""Checker self-test: a log built from the model passes, damaged copies fail."""

import json
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tb/top"))
sys.path.insert(0, str(ROOT / "tb/check"))

import numpy as np  # noqa: E402
import run_case  # noqa: E402
from check_log import CLOSE_SLOTS, FIFO_BLOCKS, ROW_START_PS, SOFT_ENABLE, STRAND_PS, Checker  # noqa: E402
from stps import chain, detect, eth, finger, frontend, params, registers, schedule  # noqa: E402

VARIANT = "A"
BOUNDARY = 9000
SOFT_SLOTS = 640


def frame_line(tag, time, payload, note):
    if tag == "RX":
        data = eth.build_frame(payload, dst=params.DEV_MAC_DEFAULT, src=params.HOST_MAC_DEFAULT)
    else:
        data = eth.build_frame(payload)
    return f"{tag} {time} {data.hex()} {note}\n"


def model_log(folder):
    case = json.loads((ROOT / "tests/cases/tb_basic.json").read_text())
    case["name"] = "selftest"
    # long enough grids for the finger units to load both codes first
    case["accum_count"] = 12
    case["soft_defined"] = True
    users, stimulus = run_case.write_stimulus(case, VARIANT, folder)
    script = folder / "script.txt"
    run_case.compile_script(case, VARIANT, users, script)

    lines = ["# tb_top log, variant 0\n"]
    time = 1_000_000
    sequence = 0
    writes = [line.split() for line in script.read_text().splitlines()
              if line.startswith("write") and not line.startswith("write 0012")]
    for _, address, value in writes:
        request = eth.RegisterRequest(1, sequence, 0, int(address, 16), int(value, 16))
        lines.append(frame_line("RX", time, request.pack(), "request"))
        lines.append(frame_line("TX", time + 600_000, eth.RegisterResponse(0, sequence, 0, request.address).pack(), "ok"))
        sequence += 1
        time += 1_200_000
    enable = eth.RegisterRequest(1, sequence, 0, SOFT_ENABLE, 1)
    lines.append(frame_line("RX", time, enable.pack(), "request"))
    lines.append(frame_line("TX", time + 600_000, eth.RegisterResponse(0, sequence, 0, SOFT_ENABLE).pack(), "ok"))
    sequence += 1
    time += 1_200_000
    commit = eth.RegisterRequest(1, sequence, 0, 0x0010, 1)
    lines.append(frame_line("RX", time, commit.pack(), "request"))
    lines.append(f"EV {time + 100_000} commit_req 1 {BOUNDARY - 40:08x}\n")
    lines.append(f"EV {time + 500_000} commit_req 0 {BOUNDARY:08x}\n")
    lines.append(frame_line("TX", time + 600_000,
                            eth.RegisterResponse(0, sequence, 0, 0x0010, BOUNDARY, BOUNDARY).pack(), "ok"))
    time += 1_200_000
    sequence += 1

    # SAMPLE_TIME one sample ahead of the stamp on the lanes at the request
    read = eth.RegisterRequest(0, sequence, 0, registers.SAMPLE_TIME, 0)
    stamp = case["start_time"] + (time - ROW_START_PS) // 100_000 + 1
    lines.append(frame_line("RX", time, read.pack(), "request"))
    lines.append(frame_line("TX", time + 600_000, eth.RegisterResponse(
        0, sequence, 0, registers.SAMPLE_TIME, stamp).pack(), "ok"))
    time += 1_200_000
    sequence += 1

    checker = Checker(VARIANT, case, stimulus)
    time = snapshot_lines(lines, checker, time, sequence)
    shadow = {int(a, 16): int(v, 16) for _, a, v in writes}
    allocator = detect.Allocator()
    records, users = [], {}
    end_stamp = None
    for engine in range(2):
        table = checker.user_table(shadow, engine)
        plan = schedule.EngineSchedule(VARIANT, engine, {u: o for u, (_, o) in table.items()},
                                       accum_count=case.get("accum_count", params.ACCUM_COUNT_MIN),
                                       boundary=BOUNDARY)
        weights = checker.table_of(shadow, engine)
        for count in range(2):
            grid = plan.next_grid()
            code_number = table[grid.user][0]
            jobs = [(j.symbol, j.delay0) for j in grid.jobs]
            values, _ = checker.expected_grid(engine, code_number, jobs, weights,
                                              params.FILTER_SHIFT_DEFAULT)
            found = detect.detect(values, params.THRESHOLD_DEFAULT)
            slots = allocator.update(grid.user, found.peaks, grid.effect_time, weights)
            records += [slot for slot in slots if slot.sent]
            users[grid.user] = table[grid.user]
            report = eth.peak_report(VARIANT, grid, found, slots, count, version=1)
            lines.append(f"EV {time - 800_000} grid_done {engine} {grid.last_start + 526:08x}\n")
            lines.append(f"EV {time - 400_000} report_start {engine} {grid.user} {count}"
                         f" {grid.last_start + 1300:08x}\n")
            lines.append(frame_line("TX", time, report.pack(), "ok"))
            time += 2_000_000
            end_stamp = max(end_stamp or 0, grid.last_start + 2400)
    frame, index = divmod(end_stamp, params.SAMPLES_PER_FRAME)
    word = 0xA << 20 | frame << 17 | index
    lines.append(f"EV {time} mark 0 row 0 frame {word:06x}\n")
    time = soft_lines(lines, checker, case, records, users, time)
    lines += strobe_lines(checker, case)
    lines.append(f"END {time}\n")
    case["marks_allowed"] = True
    (folder / "case.json").write_text(json.dumps(case))
    return lines, stimulus, script


def snapshot_lines(lines, checker, time, sequence, samples=50):
    """A capture and its readout, with the frames the model expects."""
    for address, value in ((0x0030, samples), (0x0032, 0)):
        request = eth.RegisterRequest(1, sequence, 0, address, value)
        lines.append(frame_line("RX", time, request.pack(), "request"))
        lines.append(frame_line("TX", time + 600_000,
                                eth.RegisterResponse(0, sequence, 0, address).pack(), "ok"))
        if address == 0x0030:
            row = (time + 600_000) // 100_000
            start = int(np.flatnonzero(checker.stamp_row[0] == row)[0])
            time += samples * 100_000
        sequence += 1
        time += 3_000_000
    iq, _ = checker.aligned(start, samples, list(range(8)))
    for frame in eth.snapshot_frames(eth.antenna_words(iq).T, start):
        lines.append(frame_line("TX", time, frame.pack(), "ok"))
        time += 10_000_000
    return time


def strobe_line(time, aligned, blanked, samples):
    """One AS record, samples as (antenna, I/Q)."""
    words = [frontend.data_word(i, q) for i, q in samples]
    return f"AS {time} {aligned & 0xFFFFFFFF:08x} {blanked} " + "".join(f"{int(w):06x}" for w in words[::-1]) + "\n"


def strobe_lines(checker, case, latency=params.LATENCY_DEFAULT):
    """Every row read L + 2 samples after it left the front end, both groups passing."""
    lines = []
    for row in range(case["samples"]):
        samples = [checker.data[a // 4][a % 4, row] for a in range(8)]
        lines.append(strobe_line(ROW_START_PS + (row + latency + 2) * 100_000,
                                 case["start_time"] + row, 0, samples))
    return lines


def soft_lines(lines, checker, case, records, users, time):
    """Soft-symbol blocks from the commit boundary on, each sent when the bank would close it.

    Without grid events in the log the checker takes sample_time to run STRAND_PS
    behind the stimulus rows, and the blocks are timed on that scale.
    """
    start, count = case["start_time"], case["samples"]
    x, _ = checker.aligned(start, count, list(range(8)))
    samples = chain.finger_samples(chain.chip_filter(x))
    result = finger.run_bank(samples, start, users, records, VARIANT)
    first = BOUNDARY // 32 // 16 * 16
    soft = result.soft[:, first - result.first_slot:]
    delays = params.VARIANTS[VARIANT]["delays"]
    blocks = eth.symbol_blocks(soft[:, :SOFT_SLOTS], first, VARIANT)
    for number, block in enumerate(blocks):
        close = block.first_slot + 16 + CLOSE_SLOTS + delays // 32 + 3
        at = (32 * close + 40 - start) * 100_000 + STRAND_PS + 9_000_000 * (number % 2)
        lines.append(frame_line("TX", max(at, time), block.pack(), "ok"))
    return max(time, at) + 10_000_000


def soft_indices(lines):
    return [n for n, line in enumerate(lines) if line.startswith("TX") and line.split()[2][28:30] == "20"]


def damage_soft(lines, which, offset):
    out = list(lines)
    n = soft_indices(out)[which]
    fields = out[n].split()
    frame = bytearray(bytes.fromhex(fields[2]))
    frame[14 + offset] ^= 0x01
    body = bytes(frame[:-4])
    frame = body + eth.crc32(body).to_bytes(4, "little")
    out[n] = f"TX {fields[1]} {frame.hex()} ok\n"
    return out


def pause_soft(lines, stimulus, case, kept=FIFO_BLOCKS, quanta=1200):
    """The log with a PAUSE during the soft-symbol blocks, and the blocks that the FIFO keeps.

    The blocks that enter while the pause holds fill the FIFO up to kept
    blocks and the rest are dropped. What was kept goes out back to back when
    the pause ends, ahead of the later blocks.
    """
    checker = Checker(VARIANT, case, stimulus)
    checker.clock = [(0, STRAND_PS - case["start_time"] * 100_000)]
    blocks = soft_indices(lines)
    parsed = []
    for n in blocks:
        fields = lines[n].split()
        block = eth.SymbolBlock.unpack(eth.parse_frame(bytes.fromhex(fields[2])).payload)
        low, high = checker.block_entry(block.first_slot, block.first_user // 16, 0)
        parsed.append((n, int(fields[1]), low, fields[2]))
    start = parsed[6][2] - 1_000_000
    frame = eth.build_frame(bytes([0, 1, quanta >> 8, quanta & 0xFF]), dst=0x0180C2000001,
                            src=params.HOST_MAC_DEFAULT, ethertype=0x8808)
    stop = start + 8000 * (len(frame) + 8) + quanta * 512_000
    out = [line for n, line in enumerate(lines) if n not in set(blocks)]
    end = out.pop()
    time = stop + 1_000_000
    waiting = 0
    for n, at, entry, data in parsed[6:]:
        if entry < stop:
            if waiting == kept:
                continue
            waiting += 1
            at = time
        at = max(at, time)
        time = at + 8_700_000
        out.append(f"TX {at} {data} ok\n")
    head = [line for n, line in enumerate(lines) if n in set(blocks[:6])]
    pause = f"RX {start} {frame.hex()} pause {quanta}\n"
    body = [line for line in out if not line.startswith("TX") or line.split()[2][28:30] != "20"]
    tail = [line for line in out if line.startswith("TX") and line.split()[2][28:30] == "20"]
    return body + head + [pause] + tail + [f"END {time + 10_000_000}\n"]


def damage_snapshot(lines, offset, which=0):
    out = list(lines)
    frames = [n for n, line in enumerate(out)
              if line.split()[0] == "TX" and line.split()[2][28:30] == "30"]
    n = frames[which]
    fields = out[n].split()
    frame = bytearray(bytes.fromhex(fields[2]))
    frame[14 + offset] ^= 0x01
    body = bytes(frame[:-4])
    frame = body + eth.crc32(body).to_bytes(4, "little")
    out[n] = f"TX {fields[1]} {frame.hex()} ok\n"
    return out


def shift_sample_time(lines, step):
    out = list(lines)
    for n, line in enumerate(out):
        fields = line.split()
        if fields[0] != "TX" or fields[2][28:30] != "81":
            continue
        response = eth.RegisterResponse.unpack(eth.parse_frame(bytes.fromhex(fields[2])).payload)
        if response.address == registers.SAMPLE_TIME:
            response.data += step
            out[n] = frame_line("TX", int(fields[1]), response.pack(), "ok")
    return out


def case_of(folder):
    return json.loads((folder / "case.json").read_text())


def run(folder, lines, stimulus, script):
    log = folder / "tb.log"
    log.write_text("".join(lines))
    result = subprocess.run([sys.executable, str(ROOT / "tb/check/check_log.py"), "--log", str(log),
                             "--variant", VARIANT, "--case", str(folder / "case.json"),
                             "--script", str(script), "--stimulus", *map(str, stimulus)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def damage_report(lines, *offsets, which=0):
    out = list(lines)
    reports = [n for n, line in enumerate(out)
               if line.split()[0] == "TX" and line.split()[2][28:30] == "10"]
    if not reports:
        raise AssertionError("no report in the log")
    n = reports[which]
    fields = out[n].split()
    frame = bytearray(bytes.fromhex(fields[2]))
    for offset in offsets:
        frame[14 + offset] ^= 0x01
    body = bytes(frame[:-4])
    frame = body + eth.crc32(body).to_bytes(4, "little")
    out[n] = f"TX {fields[1]} {frame.hex()} ok\n"
    return out


def test_checker():
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        lines, stimulus, script = model_log(folder)
        code, text = run(folder, lines, stimulus, script)
        assert code == 0, text

        for offset, what in ((16, "floor"), (32, "peak power"), (94, "finger delay")):
            code, text = run(folder, damage_report(lines, offset), stimulus, script)
            assert code != 0 and "report at" in text, f"{what} damage passed: {text}"

        # a marked grid is not compared, but its finger slots must follow from its peaks
        code, text = run(folder, damage_report(lines, 7, which=-1), stimulus, script)
        assert code == 0, f"marked report failed: {text}"
        code, text = run(folder, damage_report(lines, 7, 94, which=-1), stimulus, script)
        assert code != 0 and "finger slots" in text, f"marked report with a bad finger passed: {text}"

        # SAMPLE_TIME behind the stamps, or ahead of them
        for step in (-50, 20):
            code, text = run(folder, shift_sample_time(lines, step), stimulus, script)
            assert code != 0 and "SAMPLE_TIME read" in text, f"SAMPLE_TIME moved by {step} passed: {text}"

        reports = [n for n, line in enumerate(lines) if line.startswith("TX") and line.split()[2][28:30] == "10"]
        code, text = run(folder, lines[:reports[1]] + lines[reports[1] + 1:], stimulus, script)
        assert code != 0, "missing report passed"

        # a report that leaves the detector late, reports out of finishing order
        late = list(lines)
        n = next(n for n, line in enumerate(late) if " report_start " in line)
        fields = late[n].split()
        late[n] = " ".join(fields[:-1] + [f"{int(fields[-1], 16) + 800:08x}"]) + "\n"
        code, text = run(folder, late, stimulus, script)
        assert code != 0 and "left the detector" in text, f"late report hand-off passed: {text}"
        swapped = list(lines)
        done = [n for n, line in enumerate(swapped) if " grid_done " in line]
        earlier = int(swapped[done[1]].split()[1]) - 1_000_000
        fields = swapped[done[2]].split()
        swapped[done[2]] = " ".join([fields[0], str(earlier)] + fields[2:]) + "\n"
        code, text = run(folder, swapped, stimulus, script)
        assert code != 0 and "whose grid finished" in text, f"reports out of order passed: {text}"

        # a COMMIT that is answered late, or not at all
        slow = list(lines)
        n = next(n for n, line in enumerate(slow) if " commit_req 0 " in line)
        fields = slow[n].split()
        slow[n] = " ".join([fields[0], str(int(fields[1]) + 1_000_000_000)] + fields[2:]) + "\n"
        code, text = run(folder, slow, stimulus, script)
        assert code != 0 and "was answered" in text, f"late COMMIT passed: {text}"
        code, text = run(folder, lines[:n] + lines[n + 1:], stimulus, script)
        assert code != 0 and "still open" in text, f"unanswered COMMIT passed: {text}"

        # a frame cut short fails unless a core or clk_sys RESET write came just before it
        cut = list(lines)
        fields = cut[reports[0]].split()
        cut[reports[0]] = f"TX {fields[1]} {fields[2][:60]} runt\n"
        code, text = run(folder, cut, stimulus, script)
        assert code != 0 and "runt" in text, f"runt frame passed: {text}"

        # snapshot frames: a data bit, the start time, a missing frame
        for offset, which, what in ((12 + 4 * 37 + 3, 0, "snapshot frame 0"),
                                    (7, 1, "snapshot frame 1"), (2, 1, "number")):
            code, text = run(folder, damage_snapshot(lines, offset, which), stimulus, script)
            assert code != 0 and what in text, f"snapshot damage at {offset} passed: {text}"
        snapshots = [n for n, line in enumerate(lines) if line.startswith("TX") and line.split()[2][28:30] == "30"]
        code, text = run(folder, lines[:snapshots[1]] + lines[snapshots[1] + 1:], stimulus, script)
        assert code != 0 and "frames" in text, f"missing snapshot frame passed: {text}"
        # aligned samples: none logged, a blanked group with samples, another row's samples
        strobes = [n for n, line in enumerate(lines) if line.startswith("AS")]
        code, text = run(folder, [line for line in lines if not line.startswith("AS")], stimulus, script)
        assert code != 0 and "no AS records" in text, f"a log without AS records passed: {text}"
        loud = list(lines)
        fields = loud[strobes[500]].split()
        loud[strobes[500]] = " ".join(fields[:3] + ["1", fields[4]]) + "\n"
        code, text = run(folder, loud, stimulus, script)
        assert code != 0 and "group 0 blanked" in text, f"a blanked group with samples passed: {text}"
        moved = list(lines)
        for n in strobes[600:620]:
            fields, older = moved[n].split(), moved[n - 64].split()
            moved[n] = " ".join(fields[:4] + [fields[4][:24] + older[4][24:]]) + "\n"
        code, text = run(folder, moved, stimulus, script)
        assert code != 0 and "group 0 at aligned time" in text and "group 1" not in text, \
            f"samples of another stamp passed: {text}"

        # soft symbols: one symbol bit, a lost block, two blocks swapped, a repeated block
        blocks = soft_indices(lines)
        code, text = run(folder, damage_soft(lines, -3, 12 + 64 * 5 + 4 * 0 + 1), stimulus, script)
        assert code != 0 and "symbols differ" in text, f"soft symbol damage passed: {text}"
        code, text = run(folder, lines[:blocks[-6]] + lines[blocks[-6] + 1:], stimulus, script)
        assert code != 0 and "is missing" in text, f"missing soft-symbol block passed: {text}"
        swapped = list(lines)
        first, second = swapped[blocks[4]].split(), swapped[blocks[5]].split()
        swapped[blocks[4]] = f"TX {first[1]} {second[2]} ok\n"
        swapped[blocks[5]] = f"TX {second[1]} {first[2]} ok\n"
        code, text = run(folder, swapped, stimulus, script)
        assert code != 0 and "after group" in text, f"soft-symbol blocks out of order passed: {text}"
        code, text = run(folder, lines[:blocks[7]] + [lines[blocks[6]]] + lines[blocks[7]:], stimulus, script)
        assert code != 0 and "sent twice" in text, f"repeated soft-symbol block passed: {text}"
        # blocks while SOFT_ENABLE is clear
        quiet = list(lines)
        enable = next(n for n, line in enumerate(quiet) if line.startswith("RX")
                      and eth.RegisterRequest.unpack(eth.parse_frame(bytes.fromhex(line.split()[2])).payload)
                      .address == SOFT_ENABLE)
        time = int(quiet[enable].split()[1])
        request = eth.RegisterRequest.unpack(eth.parse_frame(bytes.fromhex(quiet[enable].split()[2])).payload)
        request.data = 0
        quiet[enable] = frame_line("RX", time, request.pack(), "request")
        code, text = run(folder, quiet, stimulus, script)
        assert code != 0 and "SOFT_ENABLE was clear" in text, f"blocks sent while disabled passed: {text}"

        # a long pause drops the blocks that find the FIFO full, and only those
        code, text = run(folder, pause_soft(lines, stimulus, case_of(folder)), stimulus, script)
        assert code == 0 and "lost on a full FIFO" in text and " 0 blocks lost" not in text, \
            f"blocks dropped on a full FIFO failed: {text}"
        code, text = run(folder, pause_soft(lines, stimulus, case_of(folder), FIFO_BLOCKS + 1),
                         stimulus, script)
        assert code != 0 and "filled the FIFO" in text, f"an eighth block kept in the FIFO passed: {text}"
        code, text = run(folder, pause_soft(lines, stimulus, case_of(folder), FIFO_BLOCKS - 3),
                         stimulus, script)
        assert code != 0 and "is missing" in text, f"blocks dropped with room in the FIFO passed: {text}"
    print("checker self-test passed")


def restarted_checker():
    """A checker over tb_basic with both groups' count restarted 1,500 stamps back at row 4,000."""
    case = json.loads((ROOT / "tests/cases/tb_basic.json").read_text())
    case["samples"] = 6000
    start, restart = case["start_time"], 4000
    stamp = start + restart - 1500
    case["frontend"] = {str(group): {"restart": [restart, stamp]} for group in range(2)}
    with tempfile.TemporaryDirectory() as name:
        _, stimulus = run_case.write_stimulus(case, VARIANT, pathlib.Path(name))
        return Checker(VARIANT, case, stimulus), start, restart, stamp


def test_repeated_stamps():
    """A stamp that a count restart sends twice is read from the copy of its own stretch."""
    checker, start, restart, stamp = restarted_checker()
    retime = ROW_START_PS + 4200 * 100_000
    checker.clock = [(0, ROW_START_PS - start * 100_000),
                     (retime, ROW_START_PS - (stamp - restart) * 100_000)]

    # stamps stamp + 200 onwards went out at rows 2,700 and 4,200
    first, count = stamp + 200, 100
    early, _ = checker.aligned(first, count, range(8), near=0)
    late, _ = checker.aligned(first, count, range(8), near=retime)
    later, _ = checker.aligned(first, count, range(8))
    for antenna in range(8):
        group = checker.data[antenna // 4][antenna % 4]
        assert (early[antenna] == group[2700:2700 + count]).all()
        assert (late[antenna] == group[4200:4200 + count]).all()
    assert (later == late).all() and (early != late).any()


def test_stale_samples():
    """A group that passes the copy of a stamp sent before a count restart fails, and is
    named with the rows of both copies. Zero with the group blanked, and the later copy,
    both pass."""
    checker, _, _, stamp = restarted_checker()

    # stamps stamp + 200 onwards went out at rows 2,700 and 4,200, read at rows 4,200 on
    def strobes(stale, blanked):
        lines = []
        for n in range(100):
            current = 4200 + n
            samples = [checker.data[a // 4][a % 4, current] for a in range(8)]
            if n < stale:
                samples[:4] = [checker.data[0][a, 2700 + n] for a in range(4)]
            if n >= 100 - blanked:
                samples[:4] = [(0, 0)] * 4
            lines.append(strobe_line(ROW_START_PS + (current + 33) * 100_000, stamp + 200 + n,
                                     1 if n >= 100 - blanked else 0, samples))
        return lines

    def judge(lines):
        checker.errors = []
        checker.strobe_fields = [line.split()[1:] for line in lines]
        checker.parse_strobes()
        checker.check_aligned()
        return checker.errors

    assert judge(strobes(0, 10)) == []
    errors = judge(strobes(31, 0))
    assert len(errors) == 1 and "group 0 passed 31 samples from before its lock" in errors[0] \
        and "rows 2700 to 2730" in errors[0] and "rows 4200 to 4230" in errors[0], errors
    assert checker.stale_samples == [(0, 31, stamp + 200, stamp + 230)]


def test_path_windows():
    """A path with windows is in the samples inside them and nowhere else."""
    case = json.loads((ROOT / "tests/cases/tb_basic.json").read_text())
    case["samples"] = 3000
    hopping = dict(case["users"][0]["paths"][0], active=[1500, 1800], period=1000)
    case["users"][0]["paths"] = [hopping]
    windowed = run_case.case_samples(case, VARIANT)
    case["users"][0]["paths"] = [{k: v for k, v in hopping.items() if k not in run_case.PRESENCE_KEYS}]
    always = run_case.case_samples(case, VARIANT)
    case["users"][0]["paths"] = []
    never = run_case.case_samples(case, VARIANT)
    times = np.arange(case["start_time"], case["start_time"] + case["samples"])
    inside = ((times >= 1500) & ((times - 1500) % 1000 < 300))
    assert inside.sum() == 900
    assert (windowed[:, inside] == always[:, inside]).all()
    assert (windowed[:, ~inside] == never[:, ~inside]).all()
    assert (always[:, inside] != never[:, inside]).any()


if __name__ == "__main__":
    test_checker()
    test_repeated_stamps()
    test_stale_samples()
    test_path_windows()

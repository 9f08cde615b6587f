#!/usr/bin/env python3
"""Compare a tb_top log with the bit-exact model."""

import argparse
import copy
import json
import pathlib
import struct
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from stps import chain, detect, eth, frontend, params, registers, schedule  # noqa: E402

STAMPS = frontend.STAMPS_PER_CYCLE
BROADCAST = 0xFFFFFFFFFFFF
PAUSE_ADDRESS = 0x0180C2000001

# register map: address -> (domain, default), RO registers are handled apart
CORE_RW = {0x0006: params.LATENCY_DEFAULT, 0x000C: params.FILTER_SHIFT_DEFAULT}
SYS_RW = {0x0008: params.HOST_MAC_DEFAULT >> 32, 0x0009: params.HOST_MAC_DEFAULT & 0xFFFFFFFF,
          0x000A: params.DEV_MAC_DEFAULT >> 32, 0x000B: params.DEV_MAC_DEFAULT & 0xFFFFFFFF}
SHADOW_DEFAULTS = {0x0020: params.ACCUM_COUNT_DEFAULT, 0x0021: params.THRESHOLD_DEFAULT,
                   0x0022: params.LMS_STEP_DEFAULT}
WRITE_ONLY = registers.WRITE_ONLY
READ_ONLY = registers.READ_ONLY

# Time after a reset, board reset or group loss in which the DUT may still
# answer status 2 or drop a frame.
SETTLE_PS = 20_000_000
PAUSE_SLACK_PS = 12_000_000

# A group may stay blanked for 1 ms after its clock returns, plus the 100 us
# qualification, so grids up to this many samples later may be marked.
REJOIN_SAMPLES = 11_000

# Before the host's first status poll succeeds a group may not have joined, so
# a grid whose window reaches back before it, plus this margin, may be marked.
JOIN_MARGIN_SAMPLES = 2_000

# Accumulation count from which a grid dump must arrive whole (budgets
# document, schedule and refresh).
DUMP_MIN_ACCUM = 9
SAMPLE_PS = 100_000
SYMBOL_PS = params.SAMPLES_PER_SYMBOL * SAMPLE_PS

# A finger reset that lands between the allocator's step for a grid and that
# grid's report leaving the transmitter may come before or after the step.
FINGER_RACE_PS = 20_000_000

# A grid's report leaves at most this many samples after its last job starts,
# with the detector busy with the other engine's grid first (budgets document,
# commit and record latency).
REPORT_SAMPLES = 2_048


# A snapshot starts at the first strobe after its command, which reaches the
# core between the request and its response, and its samples are read L
# samples after they arrive; a capture's start time must fall in that window
# widened by this margin.
SNAPSHOT_MARGIN_SAMPLES = 100

# A capture closes within a microsecond or two of its last strobe, and a
# readout's last frame is in its FIFO at most two frames before it leaves the
# transmitter.
SNAPSHOT_CLOSE_PS = 2_000_000

# After rst_sdram the controller waits out the SDRAM power-up (20,000 cycles
# at 100 MHz) before a capture can start.
SDRAM_POWER_UP_PS = 200_000_000
SNAPSHOT_FIFO_PS = 25_000_000

STATUS_BUSY = 0x02
STATUS_CAPTURING = 0x04
RESET_SNAPSHOT = 0x14
RESET_SDRAM = 0x10
RESET_SYS = 0x20
# reports that one clk_sys reset may drop from one engine's FIFO queue
LOST_REPORTS_MAX = 2


class Failure(Exception):
    pass


class Checker:
    def __init__(self, variant, case, stimulus_paths):
        self.variant = variant
        self.case = case
        self.errors = []
        self.notes = []
        self.lost_reports = []
        self.shape = params.VARIANTS[variant]
        self.load_stimulus(stimulus_paths)

    def fail(self, text):
        self.errors.append(text)

    # stimulus: which row holds each stamp, and the samples
    def load_stimulus(self, paths):
        self.rows = []
        self.stamp_row = []
        self.data = []
        self.stops = []
        for path in paths:
            stream = frontend.read_stimulus(path)
            sync, frame, index = frontend.split_frame_word(stream.frame)
            stamp = frontend.stamp_time(frame, index)
            valid = stream.clock & (sync == params.SYNC_PATTERN)
            lookup = np.full(STAMPS, -1, dtype=np.int64)
            rows = np.flatnonzero(valid)
            lookup[stamp[rows]] = rows
            self.stamp_row.append(lookup)
            i, q = frontend.split_data_word(stream.data)
            self.data.append(np.stack([i, q], axis=-1))
            self.rows.append(len(stream))
            self.stops.append(frontend.stop_periods(stream.clock))

    def aligned(self, first, count, antennas):
        """x[t] for sample_time first .. first + count - 1, and whether any was missing."""
        out = np.zeros((len(antennas), count, 2), dtype=np.int64)
        missing = False
        times = (np.arange(first, first + count, dtype=np.int64)) % STAMPS
        for n, antenna in enumerate(antennas):
            group = antenna // 4
            rows = self.stamp_row[group][times]
            present = rows >= 0
            if not present.all():
                missing = True
            out[n, present] = self.data[group][antenna % 4, rows[present]]
        return out, missing

    # log
    def parse_log(self, path):
        self.frames_rx = []
        self.frames_tx = []
        self.events = []
        self.done = {}
        self.ended = None
        with open(path) as log:
            for number, line in enumerate(log, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                tag = fields[0]
                try:
                    time = int(fields[1])
                except (IndexError, ValueError):
                    self.fail(f"log line {number}: cannot parse: {line.strip()}")
                    continue
                if tag == "RX":
                    self.frames_rx.append((time, bytes.fromhex(fields[2]), " ".join(fields[3:])))
                elif tag == "TX":
                    self.frames_tx.append((time, bytes.fromhex(fields[2]), fields[3]))
                elif tag == "EV":
                    self.events.append((time, fields[2:]))
                elif tag == "OP":
                    self.events.append((time, ["op"] + fields[2:]))
                elif tag == "DONE":
                    line_number = int(fields[2])
                    self.done.setdefault(line_number, []).append(
                        (int(fields[3]), int(fields[4], 16), int(fields[5], 16)))
                elif tag == "HOST":
                    self.notes.append(line.strip())
                elif tag == "ERROR":
                    self.fail(f"testbench: {' '.join(fields[2:])} at {time} ps")
                elif tag == "END":
                    self.ended = time
                else:
                    self.fail(f"log line {number}: unknown record {tag}")
        if self.ended is None:
            self.fail("log has no END record: simulation crashed or was killed")

    def cutting_resets(self, bits=0x24):
        """Times of RESET writes to the core (bit 2) or to clk_sys (bit 5)."""
        times = []
        for time, frame, note in self.frames_rx:
            if note != "request":
                continue
            try:
                request = eth.RegisterRequest.unpack(eth.parse_frame(frame).payload)
            except (ValueError, struct.error):
                continue
            if request.op == 1 and request.address == 0x0004 and request.data & bits:
                times.append(time)
        return times

    # frames sent by the device
    def check_tx_frames(self):
        self.payloads = []
        # A core or clk_sys reset cuts the frame on the wire with a bad FCS, so
        # one short or bad frame may start within the settling time of each
        # such RESET write, and its payload is not read.
        cuts = {t: False for t in self.cutting_resets()}
        for time, frame, note in self.frames_tx:
            bad = note not in ("ok", "dropped")
            if not bad:
                try:
                    bad = not eth.parse_frame(frame).fcs_ok
                except ValueError:
                    bad = True
            if bad:
                cause = next((t for t in sorted(cuts) if not cuts[t] and t <= time <= t + SETTLE_PS), None)
                if cause is not None:
                    cuts[cause] = True
                    continue
            if note not in ("ok", "dropped"):
                self.fail(f"TX frame at {time} ps: {note}")
                continue
            try:
                parsed = eth.parse_frame(frame)
            except ValueError as error:
                self.fail(f"TX frame at {time} ps: {error}")
                continue
            if not parsed.fcs_ok:
                self.fail(f"TX frame at {time} ps: bad FCS")
            if parsed.ethertype != params.ETHERTYPE:
                self.fail(f"TX frame at {time} ps: EtherType {parsed.ethertype:04x}")
            if parsed.dst != self.host_mac_at(time) or parsed.src != self.dev_mac_at(time):
                self.fail(f"TX frame at {time} ps: addresses {parsed.dst:012x} {parsed.src:012x}")
            self.payloads.append((time, parsed.payload))

    def host_mac_at(self, time):
        return params.HOST_MAC_DEFAULT

    def dev_mac_at(self, time):
        return params.DEV_MAC_DEFAULT

    def board_resets(self):
        return [time for time, fields in self.events if fields[0] == "board_reset_release"]

    @staticmethod
    def in_window(windows, time):
        return any(a <= time <= a + SETTLE_PS for a in windows)

    # register requests, responses and the table versions
    def check_registers(self):
        self.commits = []
        self.dump_requests = []
        self.core_resets = []
        self.finger_resets = []
        self.retimes = []
        self.latency_writes = []
        self.snapshot_events = []
        shadow = dict(SHADOW_DEFAULTS)
        core = dict(CORE_RW)
        system = dict(SYS_RW)
        version = 0
        epoch = 0
        expected = 0
        stored = None
        busy_until = -1
        settle = [0] + self.board_resets()

        requests = []
        for time, frame, note in self.frames_rx:
            if note != "request":
                continue
            parsed = eth.parse_frame(frame)
            accepted = (parsed.fcs_ok and parsed.ethertype == params.ETHERTYPE
                        and parsed.dst in (self.dev_mac_at(time), BROADCAST)
                        and parsed.payload[0] == eth.TYPE_REQUEST)
            if not accepted:
                self.fail(f"testbench sent a malformed request at {time} ps")
            requests.append((time, eth.RegisterRequest.unpack(parsed.payload), accepted, note))

        responses = [(t, p) for t, p in self.payloads if p[0] == eth.TYPE_RESPONSE]
        position = 0

        def next_response():
            return responses[position] if position < len(responses) else None

        accepted_requests = [(time, request) for time, request, accepted, _ in requests if accepted]
        for number, (time, request) in enumerate(accepted_requests):
            # A refused request that the host sends again unchanged, with no
            # response before the copy, was dropped, and the copy takes the
            # response (a request right behind a RESET write of clk_sys).
            resent_at = None
            if number + 1 < len(accepted_requests):
                next_time, next_request = accepted_requests[number + 1]
                if next_request.pack() == request.pack():
                    resent_at = next_time
            if request.epoch != epoch:
                answer = eth.RegisterResponse(1, expected, epoch, request.address)
                executes = False
            elif request.sequence == expected:
                executes = True
                answer = None
            elif request.sequence == (expected - 1) & 0xFFFF and stored is not None:
                answer = stored
                executes = False
            else:
                answer = eth.RegisterResponse(1, expected, epoch, request.address)
                executes = False

            got = next_response()
            may_drop = time < busy_until or self.in_window(settle, time)
            if (resent_at is not None and not executes and answer.status == 1
                    and (got is None or got[0] > resent_at)):
                continue
            if got is None or got[0] < time:
                if may_drop:
                    continue
                self.fail(f"no response to request seq {request.sequence} at {time} ps")
                continue
            reply = eth.RegisterResponse.unpack(got[1])

            if executes:
                status, data, mask = self.execute(request, core, system, shadow, version)
                if reply.status == 2 and status == 0 and self.in_window(settle, time):
                    status = 2
                if reply.status != status:
                    if may_drop and reply.sequence != request.sequence:
                        continue
                    self.fail(f"request seq {request.sequence} addr {request.address:04x} at {time} ps:"
                              f" status {reply.status}, model {status}")
                answer = eth.RegisterResponse(status, request.sequence, epoch, request.address,
                                              reply.data, reply.aux)
                if status == 0:
                    if request.op == 0 and (reply.data ^ data) & mask:
                        self.fail(f"read {request.address:04x} at {time} ps: {reply.data:08x},"
                                  f" model {data:08x} under mask {mask:08x}")
                    if request.op == 1:
                        version = self.apply_write(request, reply, time, core, system, shadow,
                                                   version)
                        if request.address == 0x0004:
                            settle.append(time)
                        if request.address == 0x0004 and request.data & 0x20:
                            epoch = (epoch + 1) & 0xFFFF
                        if request.address in registers.SNAPSHOT_COMMANDS or request.address == 0x0004:
                            self.snapshot_events.append((time, got[0], request.address, request.data))
                    elif request.address == registers.SNAPSHOT_STATUS:
                        self.snapshot_events.append((time, got[0], request.address, reply.data))
                expected = (expected + 1) & 0xFFFF
                stored = answer
            if got[1][:16] != answer.pack():
                if may_drop and reply.sequence != answer.sequence:
                    continue
                self.fail(f"response to seq {request.sequence} at {time} ps: {got[1][:16].hex()},"
                          f" model {answer.pack().hex()}")
            if any(got[1][16:]):
                self.fail(f"response at {got[0]} ps: padding not zero")
            busy_until = got[0]
            position += 1

        for time, payload in responses[position:]:
            self.fail(f"unexpected response at {time} ps: {payload[:16].hex()}")

    def execute(self, request, core, system, shadow, version):
        """(status, read data, mask of the checked bits) for one executed request."""
        address = request.address
        # The endpoint runs one request at a time and holds a COMMIT until both
        # copies are done, so no request on the link finds a commit pending.
        status = registers.status(self.variant, request.op == 1, address, request.data)
        if status != 0:
            return status, 0, 0
        if request.op == 0 and address in WRITE_ONLY:
            return 0, 0, 0
        if address == 0x0000:
            return 0, 0x53545053, 0xFFFFFFFF
        if address == 0x0001:
            return 0, 0 if self.variant == "A" else 1, 0xFF
        for table in (system, core, shadow):
            if address in table:
                return 0, table[address], 0xFFFFFFFF
        if 0x0100 <= address < 0x0500:
            return 0, 0, 0xFFFFFFFF
        if address == 0x0011:
            return 0, (version << 16 | version) & 0xFFFFFFFF, 0xFFFFFFFF
        return 0, 0, 0

    def apply_write(self, request, reply, time, core, system, shadow, version):
        address, value = request.address, request.data
        if address in READ_ONLY:
            return version
        if address == 0x0006:
            self.latency_writes.append(time)
        if address in core:
            core[address] = value
        elif address in system:
            system[address] = value
        elif address in SHADOW_DEFAULTS or 0x0100 <= address < 0x0500:
            shadow[address] = value
        elif address == 0x0012 and value & 0x100:
            self.dump_requests.append((time, value & 0x3F))
        elif address == 0x0004:
            if value & 0x04:
                core.update(CORE_RW)
                shadow.clear()
                shadow.update(SHADOW_DEFAULTS)
                self.core_resets.append(time)
                version = 0
            if value & 0x08:
                self.finger_resets.append(time)
        elif address == 0x0007:
            self.retimes.append(time)
            if value & 0x20:
                system.update(SYS_RW)
        elif address == 0x0010:
            version = (version + 1) & 0xFFFF
            self.commits.append((time, reply.data, reply.aux, dict(shadow), dict(core), version))
        return version

    # expected grids
    def table_of(self, shadow, engine):
        beams, antennas = self.shape["beams"], self.shape["antennas_per_engine"]
        weights = np.zeros((beams, antennas, 2), dtype=np.int64)
        for b in range(beams):
            for a in range(antennas):
                word = shadow.get(0x400 + 128 * engine + 8 * b + a, 0)
                re, im = word & 0x3FF, (word >> 16) & 0x3FF
                weights[b, a] = (re - 1024 if re & 0x200 else re, im - 1024 if im & 0x200 else im)
        return weights

    def user_table(self, shadow, engine):
        per_engine = self.shape["users_per_engine"]
        users = {}
        for user in range(engine * per_engine, (engine + 1) * per_engine):
            if shadow.get(0x100 + 4 * user, 0) & 1:
                users[user] = (shadow.get(0x101 + 4 * user, 0) & 0xFFFFFF,
                               shadow.get(0x102 + 4 * user, 0) % params.SAMPLES_PER_FRAME)
        return users

    def expected_grid(self, engine, code_number, jobs, weights, shift):
        antennas = chain.engine_antennas(self.variant, engine)
        delays = self.shape["delays"]
        first = jobs[0][1] - params.FILTER_TAPS - 8
        last = jobs[-1][1] + delays + 2 * params.CHIPS_PER_SYMBOL + 8
        x, missing = self.aligned(first, last - first, antennas)
        r = chain.search_samples(chain.chip_filter(x), shift)
        return chain.search_grid(self.variant, r, first, code_number, jobs, weights), missing

    def check_reports(self):
        reports = []
        dumps = {}
        for time, payload in self.payloads:
            if payload[0] == eth.TYPE_PEAKS:
                reports.append((time, payload, eth.PeakReport.unpack(payload)))
            elif payload[0] == eth.TYPE_DUMP:
                dump = eth.GridDump.unpack(payload)
                dumps.setdefault((dump.engine, dump.user, dump.grid_count), []).append(dump)
            elif payload[0] not in (eth.TYPE_RESPONSE, eth.TYPE_SNAPSHOT):
                self.fail(f"frame type 0x{payload[0]:02x} at {time} ps")

        table_events = sorted([(t, "commit", c) for t, *c in self.commits]
                              + [(t, "reset", None) for t in self.core_resets]
                              + [(t, "finger", None) for t in self.finger_resets]
                              + [(t, "retime", None) for t in self.retimes],
                              key=lambda item: item[0])
        engines = pending = versions = None
        allocator = detect.Allocator()
        counts = {}
        event_index = 0

        def restart():
            return ([schedule.EngineSchedule(self.variant, e, {}) for e in range(2)],
                    [[] for _ in range(2)], {0: (dict(SHADOW_DEFAULTS), dict(CORE_RW))})

        engines, pending, versions = restart()
        race = None
        self.expected_records = {}
        loose = False
        # grids built with a table from before a RETIME belong to the old time
        # base, even when their report comes after the next commit
        retimed_version = -1
        sys_resets = self.cutting_resets(RESET_SYS)
        last_report = [-1, -1]
        for time, payload, report in reports:
            engine = report.engine
            if report.variant != (0 if self.variant == "A" else 1):
                self.fail(f"report at {time} ps: variant {report.variant}")
            while event_index < len(table_events) and table_events[event_index][0] < time:
                event_time, kind, commit = table_events[event_index]
                event_index += 1
                if kind == "reset":
                    engines, pending, versions = restart()
                    allocator.reset()
                    counts = {}
                    loose = False
                    retimed_version = -1
                    continue
                if kind == "finger":
                    race = (event_time, copy.deepcopy(allocator))
                    allocator.reset()
                    continue
                if kind == "retime":
                    # sample_time jumps, so the schedule is picked up again at the next commit
                    engines = [schedule.EngineSchedule(self.variant, e, {}) for e in range(2)]
                    pending = [[] for _ in range(2)]
                    loose = True
                    retimed_version = max(versions)
                    continue
                loose = False
                boundary0, boundary1, shadow, core, version = commit
                versions[version] = (shadow, core)
                for e, boundary in ((0, boundary0), (1, boundary1)):
                    users = self.user_table(shadow, e)
                    engines[e].latency = core[0x0006]
                    try:
                        if engines[e].offsets and boundary != engines[e].boundary:
                            pending[e] += engines[e].grids_until(boundary + 1)
                        engines[e].commit(boundary, {u: o for u, (_, o) in users.items()},
                                          shadow.get(0x0020, params.ACCUM_COUNT_DEFAULT))
                    except ValueError as error:
                        self.fail(f"commit at {event_time} ps: {error}")

            if report.version not in versions:
                self.fail(f"report at {time} ps: unknown table version {report.version}")
                continue
            shadow, core = versions[report.version]
            users = self.user_table(shadow, engine)
            if report.user not in users:
                self.fail(f"report at {time} ps: user {report.user} is not active in version"
                          f" {report.version}")
                continue
            code_number, offset = users[report.user]
            weights = self.table_of(shadow, engine)
            if loose or report.version <= retimed_version:
                # Which grids fall between a RETIME and the next commit's
                # boundary depends on when the write lands, and their values are
                # not defined. They still pass through the allocator, so its
                # step is checked on the report's own peaks and followed, and
                # the engine goes on with the user after the last of them.
                engines[engine].last_user = report.user
                count = counts.get(report.user, 0)
                counts[report.user] = count + 1
                if report.grid_count != count & 0xFFFF:
                    self.fail(f"report at {time} ps: grid count {report.grid_count}, model {count}")
                effect = next((s.effect_time for s in report.slots if s.action != detect.NONE), 0)
                self.check_slots(time, report, allocator, weights, effect, self.racing(race, time))
                continue

            # schedule
            if not pending[engine]:
                grid = engines[engine].next_grid()
                if grid is not None:
                    pending[engine].append(grid)
            # A clk_sys reset empties the report FIFO, so reports queued but not
            # yet sent are lost while their grids still stepped the allocator
            # and the grid count. The model takes such grids itself, but only
            # for the engine's reports that a sys reset separates from the last.
            lost = 0
            while (pending[engine] and lost < LOST_REPORTS_MAX
                   and any(last_report[engine] < t < time for t in sys_resets)
                   and (pending[engine][0].user, pending[engine][0].first_time)
                   != (report.user, report.first_time)):
                self.lost_grid(pending[engine].pop(0), engine, shadow, core, allocator, counts,
                               weights_of=self.table_of, time=time)
                lost += 1
                if not pending[engine]:
                    grid = engines[engine].next_grid()
                    if grid is not None:
                        pending[engine].append(grid)
            last_report[engine] = time
            if pending[engine]:
                grid = pending[engine].pop(0)
                if (grid.user, grid.first_time, grid.first_symbol, grid.accum_count) != (
                        report.user, report.first_time, report.first_symbol, report.accum_count):
                    self.fail(f"report at {time} ps: engine {engine} user {report.user} T"
                              f" {report.first_time} k {report.first_symbol}, model user"
                              f" {grid.user} T {grid.first_time} k {grid.first_symbol}")
            else:
                self.fail(f"report at {time} ps: engine {engine} has no scheduled grid")

            # jobs from the report itself
            unit = report.first_time - params.SAMPLES_PER_SYMBOL * report.first_symbol
            frame = (unit - offset) // params.SAMPLES_PER_FRAME
            symbol = report.first_symbol
            jobs = []
            for _ in range(report.accum_count):
                jobs.append((symbol, schedule.symbol_time(offset, frame, symbol)))
                frame, symbol = schedule.next_symbol(frame, symbol)
            if jobs and jobs[0][1] != report.first_time:
                self.fail(f"report at {time} ps: T {report.first_time} is not a pilot symbol of"
                          f" user {report.user}")
                continue

            grid_values, missing = self.expected_grid(engine, code_number, jobs, weights,
                                                      core[0x000C])
            last_start = schedule.job_start(self.variant, jobs[-1][1], core[0x0006])
            count = counts.get(report.user, 0)
            counts[report.user] = count + 1
            if report.grid_count != count & 0xFFFF:
                self.fail(f"report at {time} ps: grid count {report.grid_count}, model {count}")

            if report.marked:
                if not missing and not self.near_loss(engine, jobs):
                    self.fail(f"report at {time} ps: user {report.user} marked, but no sample"
                              f" of its window was lost")
                self.check_slots(time, report, allocator, weights, last_start + params.EFFECT_DELAY,
                                 self.racing(race, time))
                continue
            if missing:
                self.fail(f"report at {time} ps: user {report.user} not marked, but its window"
                          f" holds lost samples")

            threshold = shadow.get(0x0021, params.THRESHOLD_DEFAULT) & 0xFF
            found = detect.detect(grid_values, threshold)
            slots = self.allocator_step(report, allocator, self.racing(race, time), found.peaks,
                                        last_start + params.EFFECT_DELAY, weights)
            self.expected_records.setdefault((report.user, (last_start + params.EFFECT_DELAY)
                                              & 0xFFFFFFFF), []).extend(
                record_tuple(slot, self.shape["antennas_per_engine"]) for slot in slots if slot.sent)
            model = eth.peak_report(self.variant, _GridInfo(engine, report.user, jobs), found,
                                    slots, count, report.version, False, report.dump_follows)
            if payload[:124] != model.pack():
                self.fail(f"report at {time} ps: engine {engine} user {report.user}:"
                          f" {describe_difference(payload[:124], model.pack())}")
            if any(payload[124:]):
                self.fail(f"report at {time} ps: trailing bytes not zero")

            if report.dump_follows:
                parts = dumps.pop((engine, report.user, report.grid_count), [])
                starts = [p.first_cell for p in parts]
                if starts != sorted(starts):
                    self.fail(f"dump of user {report.user}: frames out of cell order")
                sent = np.concatenate([p.cells for p in parts]) if parts else np.zeros(0)
                whole = len(sent) == eth.CELLS_PER_DUMP * eth.DUMP_FRAMES
                # A dump needs about nine symbols from the grid's last job; below that the
                # engine takes its page back and the dump is cut short. The page
                # is wanted only for a grid after the next one, so an engine that
                # goes idle after its next grid never cuts the dump.
                later = [t for t, _, r in reports if r.engine == engine and t > time]
                idle_after = (len(later) < 2 and self.ended - (later[0] if later else time)
                              > (report.accum_count + 3) * SYMBOL_PS)
                if not whole and (report.accum_count >= DUMP_MIN_ACCUM or idle_after):
                    self.fail(f"dump of user {report.user} grid {report.grid_count}: {len(sent)}"
                              f" of {eth.CELLS_PER_DUMP * eth.DUMP_FRAMES} cells"
                              f"{', engine idle after the next grid' if idle_after else ''}")
                if starts and starts != list(range(0, len(sent), eth.CELLS_PER_DUMP))[:len(starts)]:
                    self.fail(f"dump of user {report.user}: frames do not start at cell 0 and follow on")
                bad = np.flatnonzero(sent != grid_values.reshape(-1)[:len(sent)])
                if len(bad):
                    self.fail(f"dump of user {report.user} grid {report.grid_count}:"
                              f" {len(bad)} cells differ, first at {bad[0]}")

        for key, parts in dumps.items():
            self.fail(f"dump frames of engine {key[0]} user {key[1]} grid {key[2]} without report")
        for time, user in self.dump_requests:
            if not any(r.dump_follows and r.user == user and t > time for t, _, r in reports):
                self.fail(f"dump request for user {user} at {time} ps was never served")
        self.reports = reports
        self.engines = engines
        self.pending = pending

    def lost_grid(self, grid, engine, shadow, core, allocator, counts, weights_of, time):
        """A grid whose report a clk_sys reset dropped: its count and allocator step."""
        self.lost_reports.append((time, engine, grid.user, grid.first_time))
        users = self.user_table(shadow, engine)
        if grid.user not in users:
            self.fail(f"report lost before {time} ps: user {grid.user} is not active")
            return
        code_number, offset = users[grid.user]
        weights = weights_of(shadow, engine)
        unit = grid.first_time - params.SAMPLES_PER_SYMBOL * grid.first_symbol
        frame = (unit - offset) // params.SAMPLES_PER_FRAME
        symbol = grid.first_symbol
        jobs = []
        for _ in range(grid.accum_count):
            jobs.append((symbol, schedule.symbol_time(offset, frame, symbol)))
            frame, symbol = schedule.next_symbol(frame, symbol)
        grid_values, missing = self.expected_grid(engine, code_number, jobs, weights,
                                                  core[0x000C])
        counts[grid.user] = counts.get(grid.user, 0) + 1
        if missing:
            # its peaks are not known, so the allocator cannot be followed
            self.fail(f"report lost before {time} ps: user {grid.user} T {grid.first_time}"
                      f" has lost samples, which the checker cannot follow")
            return
        last_start = schedule.job_start(self.variant, jobs[-1][1], core[0x0006])
        threshold = shadow.get(0x0021, params.THRESHOLD_DEFAULT) & 0xFF
        found = detect.detect(grid_values, threshold)
        effect = last_start + params.EFFECT_DELAY
        slots = allocator.update(grid.user, found.peaks, effect, weights)
        self.expected_records.setdefault((grid.user, effect & 0xFFFFFFFF), []).extend(
            record_tuple(slot, self.shape["antennas_per_engine"]) for slot in slots if slot.sent)

    @staticmethod
    def racing(race, time):
        """The allocator from before a finger reset that may have landed after this report's step."""
        if race is not None and race[0] <= time <= race[0] + FINGER_RACE_PS:
            return race[1]
        return None

    @staticmethod
    def slot_rows(report, slots):
        """(reported, model) slot entries of one report, for comparison."""
        return ([(s.action, s.beam, s.delay, s.effect_time) for s in report.slots],
                [(s.action, s.beam, s.delay, s.effect_time & 0xFFFFFFFF) for s in slots])

    def allocator_step(self, report, allocator, before, peaks, effect_time, weights):
        """Slots of the allocator's step for a report, and the step taken.

        When a finger reset came just before the report (before is the allocator
        from before it) and only that allocator gives the reported slots, the
        reset landed after the step: before takes the step and allocator stays.
        """
        trial = copy.deepcopy(allocator)
        slots = trial.update(report.user, peaks, effect_time, weights)
        got, want = self.slot_rows(report, slots)
        if before is not None and got != want:
            other = copy.deepcopy(before)
            other_slots = other.update(report.user, peaks, effect_time, weights)
            if got == self.slot_rows(report, other_slots)[1]:
                before.__dict__.update(other.__dict__)
                return other_slots
        allocator.__dict__.update(trial.__dict__)
        return slots

    def check_slots(self, time, report, allocator, weights, effect_time, before=None):
        """Allocator step of a grid whose values the model cannot know, from its reported peaks."""
        peaks = [detect.Peak(p.delay, p.beam, p.power) for p in report.peaks]
        slots = self.allocator_step(report, allocator, before, peaks, effect_time, weights)
        got, want = self.slot_rows(report, slots)
        if got != want:
            self.fail(f"report at {time} ps: engine {report.engine} user {report.user} finger"
                      f" slots {got}, model from the reported peaks {want}")

    def join_row(self):
        """Stimulus row sent when the host's first poll had seen both groups locked."""
        ops = [time for time, fields in self.events if fields[0] == "op"]
        return ops[1] // SAMPLE_PS if len(ops) > 1 else 0

    def near_loss(self, engine, jobs):
        """True when the grid's window lies within a clock stop or the rejoin after it."""
        if self.case.get("marks_allowed", False):
            return True
        first = jobs[0][1] - params.FILTER_TAPS
        last = jobs[-1][1] + self.shape["delays"] + 2 * params.CHIPS_PER_SYMBOL
        groups = [0, 1] if self.variant == "A" else [engine]
        for group in groups:
            rows = self.stamp_row[group][np.arange(first, last) % STAMPS]
            rows = rows[rows >= 0]
            if len(rows) == 0:
                return True
            if rows.min() < self.join_row() + JOIN_MARGIN_SAMPLES:
                return True
            # a change of L blanks both groups for a few strobes
            for time in self.latency_writes:
                row = time // SAMPLE_PS
                if rows.min() <= row + JOIN_MARGIN_SAMPLES and rows.max() >= row - JOIN_MARGIN_SAMPLES:
                    return True
            for stop, length in self.stops[group]:
                if rows.min() <= stop + length + REJOIN_SAMPLES and rows.max() >= stop:
                    return True
        return False

    def check_missing_grids(self, end_time):
        """Every grid that the model finishes well before the end must have been reported."""
        if not self.reports and not self.commits:
            return
        end_stamp = None
        for time, fields in self.events:
            if fields[0] == "mark":
                frame_word = int(fields[5], 16)
                _, frame, index = frontend.split_frame_word(frame_word)
                end_stamp = int(frontend.stamp_time(frame, index))
        if end_stamp is None:
            self.fail("log has no end mark")
            return
        for e in range(2):
            schedule_e = self.engines[e]
            if not schedule_e.offsets:
                continue
            base = schedule_e.boundary - schedule_e.boundary % STAMPS
            limit = base + end_stamp
            if limit < schedule_e.boundary:
                limit += STAMPS
            finished = self.pending[e] + schedule_e.grids_until(limit - REPORT_SAMPLES)
            for grid in finished:
                self.fail(f"engine {e}: no report for user {grid.user} T {grid.first_time}")

    def check_records(self):
        """Allocator records against the model and against their effect times.

        The testbench logs each record as it leaves the detector, with the core's
        sample_time, and every record must leave RECORD_LEAD samples or more
        before its effect time. The case must also show both engines announcing
        a grid in the same cycle at least once.
        """
        self.least_lead = None
        if not self.case.get("check_records", False):
            return
        records = [(time, fields) for time, fields in self.events if fields[0] == "record"]
        announced = {}
        for time, fields in self.events:
            if fields[0] == "grid_ready":
                announced.setdefault(time, set()).add(int(fields[1]))
        together = sum(1 for engines in announced.values() if engines == {0, 1})
        if not together:
            self.fail("the engines never announced grids in the same cycle")
        if not records:
            self.fail("no allocator record was logged")
        self.together = together
        got = {}
        for time, fields in records:
            user, slot, action, delay, beam = (int(x) for x in fields[1:6])
            word = int(fields[6], 16)
            effect, stamp = int(fields[7], 16), int(fields[8], 16)
            weights = []
            for a in range(self.shape["antennas_per_engine"]):
                re, im = (word >> (20 * a)) & 0x3FF, (word >> (20 * a + 10)) & 0x3FF
                weights.append((re - 1024 if re & 0x200 else re, im - 1024 if im & 0x200 else im))
            lead = (effect - stamp) & 0xFFFFFFFF
            if lead >= 1 << 31:
                lead -= 1 << 32
            self.least_lead = lead if self.least_lead is None else min(self.least_lead, lead)
            if lead < params.RECORD_LEAD:
                self.fail(f"record of user {user} slot {slot} at {time} ps left at sample_time"
                          f" {stamp}, {lead} samples before its effect time {effect}")
            got.setdefault((user, effect), []).append(
                (user, slot, action, delay, beam, tuple(weights), effect))
        for key, expected in self.expected_records.items():
            if got.get(key, []) != expected:
                self.fail(f"records of user {key[0]} with effect time {key[1]}: {got.get(key, [])},"
                          f" model {expected}")

    # snapshot readouts
    def snapshot_groups(self):
        """Snapshot frames in the order sent, split into readouts at each frame 0."""
        groups = []
        for time, payload in self.payloads:
            if payload[0] != eth.TYPE_SNAPSHOT:
                continue
            frame = eth.SnapshotFrame.unpack(payload)
            if frame.frame == 0 or not groups:
                groups.append([])
            groups[-1].append((time, frame, payload))
        return groups

    def check_snapshots(self):
        """Every snapshot frame against the samples that the testbench drove.

        The commands are replayed in the order they ran, with the controller's
        rules for a request that meets a running capture or readout. A capture
        or readout that ends while a later command is in flight cannot be
        placed, and the case then fails as undecided. A status read that shows
        no capture, or nothing at all, running bounds the end of what ran.
        """
        groups = self.snapshot_groups()
        self.snapshot_readouts = 0
        captures = []
        stored = None
        running = None   # (kind, capture, end_lo, end_hi)
        pending = None   # (kind, capture or None)
        next_group = 0
        ready = (0, 0)

        def start_readout(lo, hi):
            nonlocal running, next_group
            if next_group >= len(groups):
                self.fail(f"snapshot readout requested by {hi} ps was never sent")
                running = ("readout", stored, lo, hi)
                return
            group = groups[next_group]
            last = group[-1][0]
            running = ("readout", stored, max(lo, last - SNAPSHOT_FIFO_PS), last)
            self.check_readout(group, captures[stored])
            next_group += 1

        def start_capture(samples, lo, hi):
            nonlocal running, stored
            if samples == 0 or samples > eth.SNAPSHOT_MAX_SAMPLES:
                samples = eth.SNAPSHOT_MAX_SAMPLES
            lo, hi = max(lo, ready[0]), max(hi, ready[1])
            captures.append({"samples": samples, "lo": lo, "hi": hi, "stopped": False})
            stored = None
            running = ("capture", len(captures) - 1, lo + samples * SAMPLE_PS,
                       hi + samples * SAMPLE_PS + SNAPSHOT_CLOSE_PS)

        def retire(lo, hi, quiet=False):
            nonlocal running, pending, stored
            while running is not None:
                kind, capture, end_lo, end_hi = running
                if end_hi < lo:
                    running = None
                    if kind == "capture":
                        stored = capture
                    if pending is not None:
                        what = pending
                        pending = None
                        if what[0] == "capture":
                            start_capture(what[1], end_lo, end_hi)
                        elif stored is not None:
                            start_readout(end_lo, end_hi)
                elif end_lo <= hi:
                    if quiet:
                        return True
                    self.fail(f"snapshot command between {lo} and {hi} ps meets the end of a"
                              f" {kind}, so the case cannot decide its outcome")
                    return False
                else:
                    return True
            return True

        for lo, hi, address, data in sorted(self.snapshot_events, key=lambda e: e[1]):
            if address == registers.SNAPSHOT_STATUS:
                retire(lo, hi, quiet=True)
                if running is not None:
                    kind, capture, end_lo, end_hi = running
                    if not data & STATUS_BUSY or (kind == "capture" and not data & STATUS_CAPTURING):
                        running = (kind, capture, min(end_lo, hi), min(end_hi, hi))
                continue
            if address == 0x0004:
                # a reset may land on the last frames of a readout, which it cuts
                retire(lo, hi, quiet=True)
                if data & RESET_SNAPSHOT:
                    running, pending, stored = None, None, None
                if data & RESET_SDRAM:
                    ready = (lo + SDRAM_POWER_UP_PS, hi + SDRAM_POWER_UP_PS + SNAPSHOT_CLOSE_PS)
                if data & RESET_SYS and running is not None and running[0] == "readout":
                    running = None
                continue
            if not retire(lo, hi):
                return
            kind = running[0] if running else None
            if address == registers.SNAPSHOT_CAPTURE:
                if kind is None and pending is None:
                    start_capture(data & 0x3FFFFF, lo, hi)
                elif kind == "readout" and pending is None:
                    pending = ("capture", data & 0x3FFFFF)
            elif address == registers.SNAPSHOT_STOP:
                if pending is not None and pending[0] == "capture":
                    pending = None
                elif kind == "capture":
                    captures[running[1]]["stopped"] = True
                    running = ("capture", running[1], lo, hi + SNAPSHOT_CLOSE_PS)
            elif address == registers.SNAPSHOT_READOUT:
                if kind == "capture" and pending is None:
                    pending = ("readout", None)
                elif kind is None and stored is not None:
                    start_readout(lo, hi)
        retire(self.ended, self.ended)
        for group in groups[next_group:]:
            self.fail(f"snapshot frames at {group[0][0]} ps that no readout asked for")

    def check_readout(self, group, capture):
        time = group[0][0]
        head = group[0][1]
        self.snapshot_readouts += 1
        if head.overflow:
            self.fail(f"snapshot readout at {time} ps: overflow set")
        if capture["stopped"]:
            if head.samples > capture["samples"]:
                self.fail(f"snapshot readout at {time} ps: {head.samples} samples, more than the"
                          f" {capture['samples']} requested")
        elif head.samples != capture["samples"]:
            self.fail(f"snapshot readout at {time} ps: {head.samples} samples, model"
                      f" {capture['samples']}")

        # start time within the window of the capture's start
        rows = [self.stamp_row[g][head.start_time % STAMPS] for g in range(2)]
        row = max(rows)
        first = capture["lo"] // SAMPLE_PS - params.LATENCY_MAX - SNAPSHOT_MARGIN_SAMPLES
        last = capture["hi"] // SAMPLE_PS + SNAPSHOT_MARGIN_SAMPLES
        if row < 0 or not first <= row <= last:
            self.fail(f"snapshot readout at {time} ps: start time {head.start_time} is at stimulus"
                      f" row {row}, outside rows {first} to {last} of its capture command")

        # words, bit for bit
        iq, _ = self.aligned(head.start_time, head.samples, list(range(8)))
        words = eth.snapshot_words(eth.antenna_words(iq).T)
        total = len(words)
        frames = -(-total // eth.SNAPSHOT_FRAME_WORDS)
        cut = any(time - SNAPSHOT_FIFO_PS <= a <= group[-1][0] + SNAPSHOT_FIFO_PS
                  for a, _, address, data in self.snapshot_events
                  if address == 0x0004 and data & (RESET_SNAPSHOT | RESET_SYS))
        if len(group) != frames and not cut:
            self.fail(f"snapshot readout at {time} ps: {len(group)} frames, model {frames}")
        for number, (at, frame, payload) in enumerate(group):
            first_word = number * eth.SNAPSHOT_FRAME_WORDS
            model = eth.SnapshotFrame(False, number, head.start_time, head.samples,
                                      words[first_word:first_word + eth.SNAPSHOT_FRAME_WORDS])
            packed = model.pack()
            if frame.frame != number:
                self.fail(f"snapshot frame at {at} ps: number {frame.frame}, model {number}")
            if payload[:len(packed)] != packed:
                self.fail(f"snapshot frame {number} at {at} ps:"
                          f" {describe_difference(payload[:len(packed)], packed)}")
            if any(payload[len(packed):]):
                self.fail(f"snapshot frame {number} at {at} ps: padding not zero")

    def check_pause(self):
        for time, frame, note in self.frames_rx:
            if not note.startswith("pause"):
                continue
            quanta = int(note.split()[1])
            start = time + 8000 * (len(frame) + 8) + PAUSE_SLACK_PS
            stop = time + 8000 * (len(frame) + 8) + quanta * 512 * 1000
            for t, _, _ in self.frames_tx:
                if start <= t < stop:
                    self.fail(f"TX frame at {t} ps inside the pause from {time} ps")

    def check_expectations(self, script_path):
        with open(script_path) as script:
            for number, line in enumerate(script, 1):
                fields = line.split()
                if "expect" not in fields and "status" not in fields:
                    continue
                results = self.done.get(number)
                if not results:
                    self.fail(f"script line {number} has no result")
                    continue
                status, data, _ = results[-1]
                if "status" in fields:
                    want = int(fields[fields.index("status") + 1])
                    if status != want:
                        self.fail(f"script line {number}: status {status}, expected {want}")
                if "expect" in fields:
                    value = int(fields[fields.index("expect") + 1], 16)
                    mask = int(fields[fields.index("mask") + 1], 16) if "mask" in fields else 0xFFFFFFFF
                    if (data & mask) != (value & mask):
                        self.fail(f"script line {number}: read {data:08x}, expected {value:08x}"
                                  f" under mask {mask:08x}")


def record_tuple(slot, antennas):
    weights = tuple(tuple(w) for w in slot.weights) or ((0, 0),) * antennas
    return (slot.user, slot.slot, slot.action, slot.delay, slot.beam, weights,
            slot.effect_time & 0xFFFFFFFF)


class _GridInfo:
    def __init__(self, engine, user, jobs):
        self.engine = engine
        self.user = user
        self.accum_count = len(jobs)
        self.first_symbol = jobs[0][0]
        self.first_time = jobs[0][1]


def describe_difference(got, want):
    for n, (a, b) in enumerate(zip(got, want)):
        if a != b:
            return f"first difference at byte {n}: {got[n:n + 8].hex()} against {want[n:n + 8].hex()}"
    return f"length {len(got)} against {len(want)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--variant", required=True, choices=["A", "B"])
    parser.add_argument("--case", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--stimulus", nargs=2, required=True)
    args = parser.parse_args()

    with open(args.case) as handle:
        case = json.load(handle)
    checker = Checker(args.variant, case, args.stimulus)
    try:
        checker.parse_log(args.log)
        checker.check_tx_frames()
        checker.check_registers()
        checker.check_reports()
        checker.check_missing_grids(checker.ended)
        checker.check_records()
        checker.check_snapshots()
        checker.check_pause()
        checker.check_expectations(args.script)
    except Exception as error:  # any crash of the checker is a failure too
        checker.fail(f"checker stopped: {type(error).__name__}: {error}")
    for line in checker.errors[:50]:
        print(f"FAIL {line}")
    if len(checker.errors) > 50:
        print(f"FAIL ... {len(checker.errors) - 50} more")
    reports = len(getattr(checker, "reports", []))
    if getattr(checker, "least_lead", None) is not None:
        print(f"records checked, {getattr(checker, 'together', 0)} grid pairs announced together,"
              f" least lead {checker.least_lead} samples")
    snapshots = getattr(checker, "snapshot_readouts", 0)
    for time, engine, user, first in checker.lost_reports:
        print(f"report dropped by a clk_sys reset before {time} ps: engine {engine} user {user}"
              f" T {first}")
    print(f"checked {len(checker.frames_tx) if hasattr(checker, 'frames_tx') else 0} frames,"
          f" {reports} peak reports, {snapshots} snapshot readouts, {len(checker.errors)} errors")
    return 1 if checker.errors else 0


if __name__ == "__main__":
    sys.exit(main())

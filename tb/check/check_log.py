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

from stps import chain, detect, eth, finger, frontend, params, registers, schedule  # noqa: E402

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

# The front end starts row 0 at 10 ns and sends one row per 12 group clocks.
# sample_time is loaded from the newest entry in the alignment buffer and
# steps with every strobe, so a SAMPLE_TIME read lies at most this many
# samples behind the stamp on the lanes when its request was sent, and never
# ahead of the stamp on the lanes when its response starts.
ROW_START_PS = 10_000
SAMPLE_TIME_BEHIND = 4

# A stamp that the front end sent twice is judged against the copy that left
# last before the strobe that read it, with this much slack for clock drift.
# Two copies of a stamp lie thousands of rows apart.
CURRENT_SLACK_PS = 2_000_000

# A finger reset that lands between the allocator's step for a grid and that
# grid's report leaving the transmitter may come before or after the step.
FINGER_RACE_PS = 20_000_000

# A grid's report leaves at most this many samples after its last job starts,
# with the detector busy with the other engine's grid first (budgets document,
# commit and record latency).
REPORT_SAMPLES = 2_048

# A COMMIT request stays open in the core for at most (N + 1) x 512 + 831
# samples (budgets document, commit and record latency). Both engines then copy
# their steering tables for 131 cycles before the answer, which the bound
# leaves out, so the check allows COMMIT_COPY_SAMPLES more.
COMMIT_MARGIN_SAMPLES = 831
COMMIT_COPY_SAMPLES = 16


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
RESET_FINGER = 0x08
SOFT_ENABLE = 0x000D
STEER_BITS = 0x03FF03FF

# Soft-symbol blocks: a block of 16 users by 16 slots is 259 words of 32 bits,
# the transmitter's FIFO of 2,048 words holds seven, and a block or any other
# device frame takes at most 8.6 us on the wire.
BLOCK_BYTES = eth.SYMBOL_HEADER_BYTES + 4 * eth.SYMBOL_USERS * eth.SYMBOL_SLOTS
BLOCK_FILL_PS = 3_300_000
FRAME_PS = 8_600_000
FIFO_BLOCKS = 7
FIFO_DRAIN_PS = (FIFO_BLOCKS + 1) * FRAME_PS
SLOT_SAMPLES = 32
SLOT_SPAN = 1 << eth.SLOT_BITS

# A block closes when the first symbol of its slot s0 + 20 arrives, and a
# symbol leaves its unit ND/32 + 3 slots after its slot.
CLOSE_SLOTS = 4

# The bank loads its users within 10 us of a commit boundary or a restart.
# A unit then steps each user's code from chip 0, one user at a time and
# lowest first, in up to 6,700 samples each, and a finger that takes effect
# before its user's code is in place is not defined until the next restart.
SOFT_LOAD_PS = 10_000_000
CODE_LOAD_SAMPLES = 6_700

# Slack on the sample_time of a block against the simulation time, and the
# time after a reset within which a block still belongs to the bank run
# before it. A finger reset empties the FIFO before its response, and a new
# run's first block closes a dozen slots after the restart at the earliest. A
# core reset leaves the FIFO to drain, and the new run waits for a commit.
SOFT_SLACK_PS = 3_000_000
RUN_SETTLE_PS = {"finger": 5_000_000, "core": 100_000_000, "power": 0}
CROSSING_PS = 1_000_000
STRAND_PS = 500_000

# The finger model's window reaches this far on either side of a bank run that
# a RETIME moved outside the stimulus' own times.
RUN_MARGIN_SAMPLES = 2_048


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
        self.row_stamp = []
        self.stamp_row = []
        self.data = []
        self.stops = []
        self.repeated = []
        self.frame_words = []
        self.group_clock = []
        for path in paths:
            stream = frontend.read_stimulus(path)
            sync, frame, index = frontend.split_frame_word(stream.frame)
            stamp = frontend.stamp_time(frame, index)
            valid = stream.clock & (sync == params.SYNC_PATTERN)
            lookup = np.full(STAMPS, -1, dtype=np.int64)
            rows = np.flatnonzero(valid)
            lookup[stamp[rows]] = rows
            self.stamp_row.append(lookup)
            # A count restart to a lower stamp sends some stamps twice, and the
            # lookup keeps only the later row of each.
            sent, copies = np.unique(stamp[rows], return_counts=True)
            self.repeated.append({int(value): rows[stamp[rows] == value] for value in sent[copies > 1]})
            self.row_stamp.append(np.where(valid, stamp, -1))
            i, q = frontend.split_data_word(stream.data)
            self.data.append(np.stack([i, q], axis=-1))
            self.rows.append(len(stream))
            self.stops.append(frontend.stop_periods(stream.clock))
            self.frame_words.append(stream.frame)
            self.group_clock.append(stream.clock)

    def aligned(self, first, count, antennas, near=None, latency=params.LATENCY_DEFAULT):
        """x[t] for sample_time first .. first + count - 1, and whether any was missing.

        With near, a time in the same stretch of sample_time, a stamp that the
        front end sent twice is taken from the copy that the core read.
        """
        out = np.zeros((len(antennas), count, 2), dtype=np.int64)
        missing = False
        times = (np.arange(first, first + count, dtype=np.int64)) % STAMPS
        for n, antenna in enumerate(antennas):
            group = antenna // 4
            rows = self.stamp_row[group][times]
            if near is not None and self.repeated[group]:
                rows = self.read_rows(group, times, first, near, latency)
            present = rows >= 0
            if not present.all():
                missing = True
            out[n, present] = self.data[group][antenna % 4, rows[present]]
        return out, missing

    def read_rows(self, group, times, first, near, latency):
        """Rows of the stamps times, each repeated one from the copy sent nearest its read.

        The core reads x[t] at sample_time t + L, a few samples after it
        arrived, and row r left the front end at about r samples.
        """
        rows = self.stamp_row[group][times].copy()
        for n in np.flatnonzero(np.isin(times, list(self.repeated[group]))):
            copies = self.repeated[group][int(times[n])]
            read = (self.ps_of(first + n + latency, near) - ROW_START_PS) / SAMPLE_PS
            rows[n] = copies[np.argmin(np.abs(copies - read))]
        return rows

    # log
    def parse_log(self, path):
        self.frames_rx = []
        self.frames_tx = []
        self.events = []
        self.done = {}
        self.ended = None
        self.strobe_fields = []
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
                elif tag == "AS":
                    self.strobe_fields.append(fields[1:5])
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
        self.parse_strobes()

    def parse_strobes(self):
        """The AS records: time, aligned_time, blanked bits and (strobe, antenna, I/Q) samples."""
        fields = [f for f in self.strobe_fields if len(f) == 4 and len(f[3]) == 48]
        if len(fields) != len(self.strobe_fields):
            self.fail(f"{len(self.strobe_fields) - len(fields)} AS records cannot be parsed")
        self.strobe_ps = np.array([int(f[0]) for f in fields], dtype=np.int64)
        self.strobe_time = np.array([int(f[1], 16) for f in fields], dtype=np.int64)
        self.strobe_blanked = np.array([int(f[2]) for f in fields], dtype=np.int64)
        raw = np.frombuffer(bytes.fromhex("".join(f[3] for f in fields)), dtype=np.uint8)
        raw = raw.reshape(len(fields), 8, 3).astype(np.int64)[:, ::-1]
        i, q = frontend.split_data_word(raw[..., 0] << 16 | raw[..., 1] << 8 | raw[..., 2])
        self.strobe_samples = np.stack([i, q], axis=-1)
        order = np.argsort(self.strobe_ps, kind="stable")
        for name in ("strobe_ps", "strobe_time", "strobe_blanked", "strobe_samples"):
            setattr(self, name, getattr(self, name)[order])

    def sent_requests(self):
        """Every register request the testbench sent, as (time, request), unreadable ones left out."""
        for time, frame, note in self.frames_rx:
            if note != "request":
                continue
            try:
                yield time, eth.RegisterRequest.unpack(eth.parse_frame(frame).payload)
            except (ValueError, struct.error):
                continue

    def cutting_resets(self, bits=0x2C):
        """Times of RESET writes to the core (bit 2), the finger domain (bit 3) or clk_sys (bit 5)."""
        return [time for time, request in self.sent_requests()
                if request.op == 1 and request.address == 0x0004 and request.data & bits]

    # frames sent by the device
    def check_tx_frames(self):
        self.payloads = []
        # A core, finger or clk_sys reset cuts the frame on the wire with a bad FCS, so
        # one short or bad frame may start within the settling time of each
        # such RESET write, and its payload is not read.
        cuts = {t: False for t in self.cutting_resets()}
        self.track_macs()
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
            if parsed.dst not in self.host_mac_at(time) or parsed.src not in self.dev_mac_at(time):
                self.fail(f"TX frame at {time} ps: addresses {parsed.dst:012x} {parsed.src:012x}")
            self.payloads.append((time, parsed.payload))

    # HOST_MAC and DEV_MAC over time
    def track_macs(self):
        """Steps of the address pair, each as (from, until, host, dev).

        A frame takes both addresses when it starts, so one that starts between
        a write's request and its response may carry the old or the new value,
        and the response and every later frame carry the new one. A clk_sys
        reset or board reset returns both to their defaults.
        """
        defaults = (params.HOST_MAC_DEFAULT, params.DEV_MAC_DEFAULT)
        responses = []
        for time, frame, note in self.frames_tx:
            try:
                parsed = eth.parse_frame(frame)
            except ValueError:
                continue
            if note == "ok" and parsed.payload[:1] == bytes([eth.TYPE_RESPONSE]):
                responses.append((time, eth.RegisterResponse.unpack(parsed.payload)))
        events = [(time, None) for time in self.board_resets()] + list(self.sent_requests())
        self.mac_steps = []
        host, dev = defaults
        for time, request in sorted(events, key=lambda event: event[0]):
            if request is None:
                self.mac_steps.append((time, time, *defaults))
                host, dev = defaults
                continue
            if request.op != 1:
                continue
            if request.address == 0x0004 and request.data & RESET_SYS:
                self.mac_steps.append((time, time + SETTLE_PS, *defaults))
                host, dev = defaults
                continue
            if not 0x0008 <= request.address <= 0x000B:
                continue
            value = request.data & (0xFFFF if request.address in (0x0008, 0x000A) else 0xFFFFFFFF)
            if request.address == 0x0008:
                host = value << 32 | host & 0xFFFFFFFF
            elif request.address == 0x0009:
                host = host & ~0xFFFFFFFF | value
            elif request.address == 0x000A:
                dev = value << 32 | dev & 0xFFFFFFFF
            else:
                dev = dev & ~0xFFFFFFFF | value
            until = next((t for t, r in responses if t > time and r.sequence == request.sequence
                          and r.address == request.address), float("inf"))
            self.mac_steps.append((time, until, host, dev))

    def mac_at(self, time, which):
        allowed = {(params.HOST_MAC_DEFAULT, params.DEV_MAC_DEFAULT)[which]}
        for start, until, *pair in self.mac_steps:
            if start > time:
                break
            allowed = allowed | {pair[which]} if time < until else {pair[which]}
        return allowed

    def host_mac_at(self, time):
        return self.mac_at(time, 0)

    def dev_mac_at(self, time):
        return self.mac_at(time, 1)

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
        self.finger_reset_windows = []
        self.system_writes = []
        self.retimes = []
        self.latency_writes = []
        self.snapshot_events = []
        self.sample_time_reads = []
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
                        and parsed.dst in self.dev_mac_at(time) | {BROADCAST}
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
                            if request.data & RESET_FINGER:
                                self.finger_reset_windows.append((time, got[0]))
                        if request.address == 0x0004 and request.data & 0x20:
                            epoch = (epoch + 1) & 0xFFFF
                        self.system_writes.append((time, got[0], request.address, request.data))
                        if request.address in registers.SNAPSHOT_COMMANDS or request.address == 0x0004:
                            self.snapshot_events.append((time, got[0], request.address, request.data))
                    elif request.address == registers.SNAPSHOT_STATUS:
                        self.snapshot_events.append((time, got[0], request.address, reply.data))
                    elif request.address == registers.SAMPLE_TIME:
                        self.sample_time_reads.append((time, got[0], reply.data))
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
        if address == SOFT_ENABLE:
            return 0, system.get(SOFT_ENABLE, 0), 0x1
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
                value = table[address]
                if registers.is_steer(address):
                    value &= STEER_BITS
                return 0, value, 0xFFFFFFFF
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
        elif address in system or address == SOFT_ENABLE:
            system[address] = value & 1 if address == SOFT_ENABLE else value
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
            if value & RESET_SYS:
                system.pop(SOFT_ENABLE, None)
                system.update(SYS_RW)
        elif address == 0x0007:
            self.retimes.append(time)
        elif address == 0x0010:
            version = (version + 1) & 0xFFFF
            self.commits.append((time, reply.data, reply.aux, dict(shadow), dict(core), version))
        return version

    def stamps_sent(self, time):
        """Stamp on the lanes of each group at time, None where the group sends none."""
        stamps = []
        for group in range(2):
            ppm = float(self.case.get("frontend", {}).get(str(group), {}).get("ppm", 0.0))
            row = int((time - ROW_START_PS) // (SAMPLE_PS * (1.0 + ppm * 1e-6)))
            valid = 0 <= row < self.rows[group] and self.row_stamp[group][row] >= 0
            stamps.append(int(self.row_stamp[group][row]) if valid else None)
        return stamps

    def check_sample_time(self):
        """Every SAMPLE_TIME read against the stamps that a running group sent meanwhile."""
        self.sample_time_offsets = []
        for request_time, response_time, value in self.sample_time_reads:
            first, last = self.stamps_sent(request_time), self.stamps_sent(response_time)
            groups = [g for g in range(2) if first[g] is not None and last[g] is not None]
            if not groups:
                self.fail(f"SAMPLE_TIME read at {request_time} ps: no group sent stamps, so it"
                          f" cannot be checked")
                continue
            group = groups[0]
            behind = (first[group] - value) % STAMPS
            ahead = (value - last[group]) % STAMPS
            behind = behind - STAMPS if behind >= STAMPS // 2 else behind
            ahead = ahead - STAMPS if ahead >= STAMPS // 2 else ahead
            self.sample_time_offsets.append(-behind)
            if behind > SAMPLE_TIME_BEHIND or ahead > 0:
                self.fail(f"SAMPLE_TIME read at {request_time} ps: {value} (stamp time"
                          f" {value % STAMPS}), group {group} sent stamps {first[group]} to"
                          f" {last[group]} meanwhile")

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

    def expected_grid(self, engine, code_number, jobs, weights, shift, near=None,
                      latency=params.LATENCY_DEFAULT):
        antennas = chain.engine_antennas(self.variant, engine)
        delays = self.shape["delays"]
        first = jobs[0][1] - params.FILTER_TAPS - 8
        last = jobs[-1][1] + delays + 2 * params.CHIPS_PER_SYMBOL + 8
        x, missing = self.aligned(first, last - first, antennas, near, latency)
        r = chain.search_samples(chain.chip_filter(x), shift)
        return chain.search_grid(self.variant, r, first, code_number, jobs, weights), missing

    def check_reports(self):
        reports = []
        dumps = {}
        self.clock = self.sample_clock()
        for time, payload in self.payloads:
            if payload[0] == eth.TYPE_PEAKS:
                reports.append((time, payload, eth.PeakReport.unpack(payload)))
            elif payload[0] == eth.TYPE_DUMP:
                dump = eth.GridDump.unpack(payload)
                dumps.setdefault((dump.engine, dump.user, dump.grid_count), []).append(dump)
            elif payload[0] not in (eth.TYPE_RESPONSE, eth.TYPE_SNAPSHOT, eth.TYPE_SYMBOLS):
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
        self.table_versions = versions
        self.report_starts = []
        race = None
        self.expected_records = {}
        self.finger_steps = []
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
                    self.table_versions = versions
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
                self.lost_grid(pending[engine].pop(0), engine, shadow, core, allocator, counts, time)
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

            jobs = self.grid_jobs(report.first_time, report.first_symbol, report.accum_count, offset)
            if jobs and jobs[0][1] != report.first_time:
                self.fail(f"report at {time} ps: T {report.first_time} is not a pilot symbol of"
                          f" user {report.user}")
                continue

            grid_values, missing, effect = self.model_grid(engine, code_number, jobs, shadow, core, time)
            count = counts.get(report.user, 0)
            counts[report.user] = count + 1
            if report.grid_count != count & 0xFFFF:
                self.fail(f"report at {time} ps: grid count {report.grid_count}, model {count}")

            if report.marked:
                self.report_starts.append((time, engine, report.user, report.grid_count,
                                           (effect - params.EFFECT_DELAY) & 0xFFFFFFFF))
                if not missing and not self.near_loss(engine, jobs):
                    self.fail(f"report at {time} ps: user {report.user} marked, but no sample"
                              f" of its window was lost")
                self.check_slots(time, report, allocator, weights, effect, self.racing(race, time))
                continue
            if missing:
                self.fail(f"report at {time} ps: user {report.user} not marked, but its window"
                          f" holds lost samples")

            self.report_starts.append((time, engine, report.user, report.grid_count,
                                       (effect - params.EFFECT_DELAY) & 0xFFFFFFFF))
            found = self.peaks_of(grid_values, shadow)
            slots = self.allocator_step(time, report, allocator, self.racing(race, time), found.peaks,
                                        effect, weights)
            self.expect_records(report.user, effect, slots)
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

    @staticmethod
    def grid_jobs(first_time, first_symbol, accum_count, offset):
        """(symbol, time) of each pilot symbol that a grid accumulates."""
        unit = first_time - params.SAMPLES_PER_SYMBOL * first_symbol
        frame = (unit - offset) // params.SAMPLES_PER_FRAME
        symbol = first_symbol
        jobs = []
        for _ in range(accum_count):
            jobs.append((symbol, schedule.symbol_time(offset, frame, symbol)))
            frame, symbol = schedule.next_symbol(frame, symbol)
        return jobs

    def model_grid(self, engine, code_number, jobs, shadow, core, near=None):
        """Model grid of the jobs, whether a sample of it was lost, and its records' effect time."""
        values, missing = self.expected_grid(engine, code_number, jobs, self.table_of(shadow, engine),
                                             core[0x000C], near, core[0x0006])
        effect = schedule.job_start(self.variant, jobs[-1][1], core[0x0006]) + params.EFFECT_DELAY
        return values, missing, effect

    @staticmethod
    def peaks_of(values, shadow):
        return detect.detect(values, shadow.get(0x0021, params.THRESHOLD_DEFAULT) & 0xFF)

    def expect_records(self, user, effect, slots):
        self.expected_records.setdefault((user, effect & 0xFFFFFFFF), []).extend(
            record_tuple(slot, self.shape["antennas_per_engine"]) for slot in slots if slot.sent)

    def lost_grid(self, grid, engine, shadow, core, allocator, counts, time):
        """A grid whose report a clk_sys reset dropped: its count and allocator step."""
        self.lost_reports.append((time, engine, grid.user, grid.first_time))
        users = self.user_table(shadow, engine)
        if grid.user not in users:
            self.fail(f"report lost before {time} ps: user {grid.user} is not active")
            return
        code_number, offset = users[grid.user]
        jobs = self.grid_jobs(grid.first_time, grid.first_symbol, grid.accum_count, offset)
        values, missing, effect = self.model_grid(engine, code_number, jobs, shadow, core, time)
        counts[grid.user] = counts.get(grid.user, 0) + 1
        if missing:
            # its peaks are not known, so the allocator cannot be followed
            self.fail(f"report lost before {time} ps: user {grid.user} T {grid.first_time}"
                      f" has lost samples, which the checker cannot follow")
            return
        found = self.peaks_of(values, shadow)
        slots = allocator.update(grid.user, found.peaks, effect, self.table_of(shadow, engine))
        self.expect_records(grid.user, effect, slots)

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

    def allocator_step(self, time, report, allocator, before, peaks, effect_time, weights):
        """Slots of the allocator's step for a report, and the step taken.

        When a finger reset came just before the report (before is the allocator
        from before it) and only that allocator gives the reported slots, the
        reset landed after the step: before takes the step and allocator stays.
        Such a step's records are dropped with the reset, and every other step's
        records are kept for the soft symbols.
        """
        trial = copy.deepcopy(allocator)
        slots = trial.update(report.user, peaks, effect_time, weights)
        got, want = self.slot_rows(report, slots)
        if before is not None and got != want:
            other = copy.deepcopy(before)
            other_slots = other.update(report.user, peaks, effect_time, weights)
            if got == self.slot_rows(report, other_slots)[1]:
                before.__dict__.update(other.__dict__)
                self.finger_steps.append((time, self.table_versions[report.version], True, other_slots))
                return other_slots
        allocator.__dict__.update(trial.__dict__)
        self.finger_steps.append((time, self.table_versions[report.version], False, slots))
        return slots

    def check_slots(self, time, report, allocator, weights, effect_time, before=None):
        """Allocator step of a grid whose values the model cannot know, from its reported peaks."""
        peaks = [detect.Peak(p.delay, p.beam, p.power) for p in report.peaks]
        slots = self.allocator_step(time, report, allocator, before, peaks, effect_time, weights)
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

    def accum_count_at(self, time):
        """ACCUM_COUNT in the shadow at a time, from the writes since the last core reset."""
        resets = [t for t in self.core_resets + self.board_resets() if t <= time]
        since = max(resets) if resets else 0
        count = params.ACCUM_COUNT_DEFAULT
        for request, _, address, data in self.system_writes:
            if address == 0x0020 and since <= request <= time:
                count = data & 0xFF
        return max(count, 1)

    def check_commit_latency(self):
        """Every COMMIT request inside the core against its bound.

        The engines run the table of the commit before, so the bound takes the
        larger of its count and the new one. A request that is still open at
        the end of the run fails once the bound has passed.
        """
        edges = [(time, int(fields[1])) for time, fields in self.events if fields[0] == "commit_req"]
        if self.commits and not edges:
            self.fail("the COMMIT request inside the core was not logged, so its latency cannot be checked")
            return
        opened, previous = None, None
        spans = []
        for time, level in edges:
            if level and opened is None:
                opened = time
            elif not level and opened is not None:
                spans.append((opened, time))
                opened = None
        if opened is not None and self.ended is not None:
            spans.append((opened, None))
        for opened, closed in spans:
            count = self.accum_count_at(opened)
            resets = [t for t in self.core_resets + self.board_resets() if t <= opened]
            if previous is not None and not any(previous < t for t in resets):
                count = max(count, self.accum_count_at(previous))
            previous = opened
            bound = (count + 1) * 512 + COMMIT_MARGIN_SAMPLES
            limit = (bound + COMMIT_COPY_SAMPLES) * SAMPLE_PS
            if closed is None:
                if self.ended - opened > limit:
                    self.fail(f"COMMIT request reached the core at {opened} ps and was still open"
                              f" {(self.ended - opened) // SAMPLE_PS} samples later at the end of the"
                              f" run, bound {bound} samples at ACCUM_COUNT {count}")
            elif closed - opened > limit:
                self.fail(f"COMMIT request reached the core at {opened} ps and was answered"
                          f" {(closed - opened) // SAMPLE_PS} samples later, bound {bound} samples"
                          f" at ACCUM_COUNT {count}")

    def check_report_latency(self):
        """Report hand-offs against S_last, and the order of the two engines' reports.

        Every report of a defined grid must leave the detector within
        REPORT_SAMPLES of its last job's start, and the reports must go out in
        the order in which their grids finished, engine 0 first when both
        finished in the same cycle.
        """
        starts = [(time, int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4], 16))
                  for time, fields in self.events if fields[0] == "report_start"]
        finished = {0: [], 1: []}
        for time, fields in self.events:
            if fields[0] == "grid_done":
                finished[int(fields[1])].append((time, int(fields[2], 16)))
        checked = getattr(self, "report_starts", [])
        if checked and not starts:
            self.fail("report hand-offs were not logged, so their latency cannot be checked")
            return
        order = []
        for sent, engine, user, count, last_start in checked:
            handoff = next((item for item in reversed(starts)
                            if item[0] < sent and item[1:4] == (engine, user, count)), None)
            if handoff is None:
                self.fail(f"report at {sent} ps: engine {engine} user {user} grid {count} has no"
                          f" hand-off from the detector in the log")
                continue
            after = (handoff[4] - last_start) & 0xFFFFFFFF
            if after > REPORT_SAMPLES:
                self.fail(f"report at {sent} ps: engine {engine} user {user} grid {count} left the"
                          f" detector {after} samples after its S_last {last_start}, more than"
                          f" {REPORT_SAMPLES}")
            done = [time for time, stamp in finished[engine]
                    if time < handoff[0] and (stamp - last_start) & 0xFFFFFFFF < REPORT_SAMPLES]
            if done:
                order.append((done[-1], engine, sent, user))
        for (done_a, engine_a, sent_a, user_a), (done_b, engine_b, sent_b, user_b) in zip(order, order[1:]):
            if (done_b, engine_b) < (done_a, engine_a):
                self.fail(f"report at {sent_b} ps: engine {engine_b} user {user_b}, whose grid finished"
                          f" at {done_b} ps, left after the report at {sent_a} ps of engine"
                          f" {engine_a} user {user_a}, whose grid finished at {done_a} ps")

    def check_aimed_resets(self):
        """Each core reset that a case aims at a pass's first chip must have landed there."""
        wanted = self.case.get("aimed_resets", 0)
        results = [fields[2] for time, fields in self.events if fields[0] == "aimed_reset"]
        hits = results.count("hit")
        if hits < wanted:
            self.fail(f"{hits} of {wanted} aimed core resets landed on a pass's first chip"
                      f" ({len(results)} logged), so the case does not reach what it is for")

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

    # aligned samples at the chip filters
    def sent_copies(self, group):
        """Every row that carried each stamp, with frame-word bit errors undone."""
        frame = self.frame_words[group].copy()
        settings = self.case.get("frontend", {}).get(str(group), {})
        for row, bit in settings.get("bit_errors", []):
            frame[row] ^= 1 << bit
        sync, number, index = frontend.split_frame_word(frame)
        stamp = frontend.stamp_time(number, index)
        rows = np.flatnonzero(self.group_clock[group] & (sync == params.SYNC_PATTERN))
        latest = np.full(STAMPS, -1, dtype=np.int64)
        latest[stamp[rows]] = rows
        sent, copies = np.unique(stamp[rows], return_counts=True)
        repeated = {int(value): rows[stamp[rows] == value] for value in sent[copies > 1]}
        return latest, repeated

    def row_ps(self, group, rows):
        ppm = float(self.case.get("frontend", {}).get(str(group), {}).get("ppm", 0.0))
        return ROW_START_PS + np.asarray(rows) * SAMPLE_PS * (1.0 + ppm * 1e-6)

    def check_aligned(self):
        """Every strobe the core took: a group's samples are zero while it is blanked and
        otherwise exactly the front end's current sample of their stamp.

        The current sample is the last copy of the stamp that left the front end
        before the strobe. A sample that equals an older copy of its stamp came
        from an alignment-buffer entry written before the group's present lock.
        """
        count = len(self.strobe_ps)
        self.aligned_checked = count
        if count == 0:
            self.fail("the log holds no AS records, so the aligned samples cannot be checked")
            return
        signed = np.where(self.strobe_time >= 1 << 31, self.strobe_time - (1 << 32), self.strobe_time)
        stamps = signed % STAMPS
        self.stale_samples = []
        for group in range(2):
            samples = self.strobe_samples[:, 4 * group:4 * group + 4]
            blanked = (self.strobe_blanked >> group & 1).astype(bool)
            loud = blanked & samples.any(axis=(1, 2))
            for n in np.flatnonzero(loud)[:5]:
                self.fail(f"group {group} blanked at aligned time {self.strobe_time[n]}"
                          f" ({self.strobe_ps[n]} ps) with samples that are not zero")
            latest, repeated = self.sent_copies(group)
            rows = latest[stamps]
            late = np.flatnonzero(~blanked & (rows >= 0)
                                  & (self.row_ps(group, rows) > self.strobe_ps + CURRENT_SLACK_PS))
            for n in late:
                copies = repeated.get(int(stamps[n]), np.array([], dtype=np.int64))
                copies = copies[self.row_ps(group, copies) <= self.strobe_ps[n] + CURRENT_SLACK_PS]
                rows[n] = copies[-1] if len(copies) else -1
            passed = ~blanked
            absent = np.flatnonzero(passed & (rows < 0))
            for n in absent[:5]:
                self.fail(f"group {group} passed aligned time {self.strobe_time[n]}"
                          f" ({self.strobe_ps[n]} ps), whose stamp the front end had not sent")
            judged = np.flatnonzero(passed & (rows >= 0))
            want = np.moveaxis(self.data[group][:, rows[judged]], 0, 1)
            wrong = judged[(samples[judged] != want).any(axis=(1, 2))]
            stale, other = [], []
            for n in wrong:
                older = [r for r in repeated.get(int(stamps[n]), []) if r < rows[n]
                         and (self.data[group][:, r] == samples[n]).all()]
                if older:
                    stale.append((n, older[-1], rows[n]))
                else:
                    other.append(n)
            for n in other[:5]:
                self.fail(f"group {group} at aligned time {self.strobe_time[n]}"
                          f" ({self.strobe_ps[n]} ps): samples {samples[n].tolist()}, front end"
                          f" {self.data[group][:, rows[n]].tolist()} (row {rows[n]})")
            if len(other) > 5:
                self.fail(f"group {group}: {len(other)} strobes in all differ from the front end")
            runs = [run for run in np.split(np.arange(len(stale)),
                                            np.flatnonzero(np.diff([n for n, _, _ in stale]) != 1) + 1)
                    if len(run)]
            for run in runs:
                first, last = stale[run[0]], stale[run[-1]]
                self.stale_samples.append((group, len(run), int(self.strobe_time[first[0]]),
                                           int(self.strobe_time[last[0]])))
                self.fail(f"group {group} passed {len(run)} samples from before its lock at aligned"
                          f" times {self.strobe_time[first[0]]} to {self.strobe_time[last[0]]}"
                          f" ({self.strobe_ps[first[0]]} to {self.strobe_ps[last[0]]} ps): the front"
                          f" end sent them at rows {first[1]} to {last[1]}, and the current copies"
                          f" are rows {first[2]} to {last[2]},"
                          f" {(first[2] - first[1]) * SAMPLE_PS / 1e6:.1f} us later")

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

        # words, bit for bit, against the samples that the core took at the same strobes
        if len(self.strobe_ps):
            iq = self.delivered(head, capture, time)
            if iq is None:
                return
        else:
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

    def delivered(self, head, capture, time):
        """Samples of the strobes that a capture stored, from its first strobe on."""
        first = np.flatnonzero((self.strobe_ps >= capture["lo"] - SNAPSHOT_CLOSE_PS)
                               & (self.strobe_time == head.start_time))
        if len(first) == 0 or first[0] + head.samples > len(self.strobe_ps):
            self.fail(f"snapshot readout at {time} ps: the log has no run of {head.samples} strobes"
                      f" from aligned time {head.start_time}")
            return None
        return np.moveaxis(self.strobe_samples[first[0]:first[0] + head.samples], 0, 1)

    def check_finger_steps(self):
        """What a case asks of the allocator's records: kinds reached, fingers back after a reset."""
        steps = [(time, slots) for time, _, stale, slots in self.finger_steps if not stale]
        reached = set()
        for _, slots in steps:
            for slot in slots:
                if slot.action == detect.ASSIGNED:
                    reached.add("assigned")
                elif slot.action == detect.RELEASED:
                    reached.add("released")
                elif slot.action == detect.KEPT and slot.moved:
                    reached.add("moved")
        for kind in self.case.get("finger_events", []):
            if kind not in reached:
                self.fail(f"no allocator record of the kind {kind} was sent, so the case does not"
                          f" reach what it is for")

        if not self.case.get("fingers_back"):
            return
        if not self.finger_resets:
            self.fail("the case expects a finger reset, and none ran")
        for reset in self.finger_resets:
            placed = {slot.user for time, slots in steps if time < reset
                      for slot in slots if slot.action != detect.NONE}
            if not placed:
                self.fail(f"no user held fingers before the finger reset at {reset} ps")
            for user in sorted(placed):
                after = [slots for time, slots in steps if time > reset and slots[0].user == user]
                if not after:
                    self.fail(f"user {user} had no grid after the finger reset at {reset} ps")
                    continue
                actions = [slot.action for slot in after[0]]
                if detect.ASSIGNED not in actions or detect.KEPT in actions or detect.RELEASED in actions:
                    self.fail(f"user {user}: the first grid after the finger reset at {reset} ps"
                              f" gives actions {actions}, not fresh assignments")

    # soft-symbol stream
    def symbol_frames(self):
        """Type 0x20 payloads with a well-formed header, in the order sent."""
        blocks = []
        for time, payload in self.payloads:
            if payload[0] != eth.TYPE_SYMBOLS:
                continue
            if len(payload) != BLOCK_BYTES:
                self.fail(f"soft-symbol block at {time} ps: payload of {len(payload)} bytes")
                continue
            block = eth.SymbolBlock.unpack(payload)
            if (block.variant != (0 if self.variant == "A" else 1)
                    or payload[3] != eth.SYMBOL_USERS or payload[4] != eth.SYMBOL_SLOTS
                    or payload[5] != 0 or block.first_user % eth.SYMBOL_USERS
                    or block.first_user >= self.shape["users"] or block.first_slot >> eth.SLOT_BITS
                    or block.first_slot % eth.SYMBOL_SLOTS):
                self.fail(f"soft-symbol block at {time} ps: header {payload[:12].hex()}")
                continue
            blocks.append((time, block))
        return blocks

    def sample_clock(self):
        """Offsets of sample_time against simulation time, one per stretch between reloads.

        sample_time counts clk_core strobes, so within a stretch it is a straight
        line in time. Each stretch is fitted to the sample_time stamps of the
        grid and record events that fall in it.
        """
        cuts = sorted(self.core_resets + self.retimes)
        stamps = [(time, int(fields[2], 16)) for time, fields in self.events
                  if fields[0] == "grid_ready" and len(fields) == 3]
        stamps += [(time, int(fields[8], 16)) for time, fields in self.events
                   if fields[0] == "record" and len(fields) == 9]
        default = STRAND_PS - self.case["start_time"] * SAMPLE_PS
        stretches = []
        for first, last in zip([0] + cuts, cuts + [None]):
            inside = sorted(time - stamp * SAMPLE_PS for time, stamp in stamps
                            if time >= first and (last is None or time < last))
            stretches.append((first, inside[len(inside) // 2] if inside else default))
        return stretches

    def ps_of(self, sample, near):
        """Simulation time at which sample_time reaches sample, in the stretch holding near."""
        offset = [o for first, o in self.clock if first <= near][-1]
        return sample * SAMPLE_PS + offset

    def sample_of(self, time):
        offset = [o for first, o in self.clock if first <= time][-1]
        return (time - offset) // SAMPLE_PS

    def enable_history(self):
        """(from, to, value) spans of SOFT_ENABLE, with the spans in which either value may hold.

        A write takes effect between its request and response, and reaches
        clk_finger a few cycles later. A clk_sys or board reset clears it.
        """
        changes = []
        for request, response, address, data in self.system_writes:
            if address == SOFT_ENABLE:
                changes.append((request, response + CROSSING_PS, data & 1))
            elif address == 0x0004 and data & RESET_SYS:
                changes.append((response, response + SETTLE_PS, 0))
        for time in self.board_resets():
            changes.append((time - CROSSING_PS, time, 0))
        changes.sort()
        spans, value, time = [], 0, 0
        for low, high, new in changes:
            spans.append((time, low, value))
            if new != value:
                spans.append((low, high, None))
            else:
                spans.append((low, high, value))
            value, time = new, high
        spans.append((time, None, value))
        return spans

    def enabled(self, low, high):
        """Values that SOFT_ENABLE may have had somewhere in low .. high."""
        values = set()
        for first, last, value in self.soft_enable:
            if (last is None or last > low) and first <= high:
                values |= {0, 1} if value is None else {value}
        return values

    def bank_runs(self):
        """Each stretch of the finger bank between restarts.

        A run starts at a board reset, a finger reset or a core reset. Blocks of
        a new run can only leave after the first soft symbol, some slots after
        the restart, so a block sent within RUN_SETTLE_PS of the reset write
        (of its response for a finger reset) still belongs to the run before.
        """
        events = [(0, 0, "power")] + [(t, t, "power") for t in self.board_resets()[1:]]
        events += [(request, response, "finger") for request, response in self.finger_reset_windows]
        events += [(t, t + SETTLE_PS, "core") for t in self.core_resets]
        events.sort()
        runs = []
        for n, (request, response, kind) in enumerate(events):
            end = events[n + 1][0] if n + 1 < len(events) else self.ended
            runs.append(dict(kind=kind, request=request, response=response, end=end,
                             settle=(response if kind == "finger" else request)
                             + RUN_SETTLE_PS[kind]))
        return runs

    def committed_users(self, before):
        """Whether a commit with an active user ran before a time, since the last core or board reset."""
        resets = [t for t in self.core_resets + self.board_resets() if t <= before]
        since = max(resets) if resets else 0
        return any(since <= time <= before and self.has_users(shadow)
                   for time, _, _, shadow, _, _ in self.commits)

    def has_users(self, shadow):
        return any(self.user_table(shadow, e) for e in range(2))

    def run_anchor(self, run):
        """Earliest and latest sample_time of the first soft symbol of a run, or None.

        After a finger reset the bank loads its copy of the committed users
        again at once. After power-on and a core reset it has no user until a
        commit, whose engines copy the users at their boundaries.
        """
        if run["kind"] == "finger" and self.committed_users(run["request"]):
            return (self.sample_of(run["request"]),
                    self.sample_of(run["response"] + SOFT_LOAD_PS))
        for time, boundary0, boundary1, shadow, _, _ in self.commits:
            if time < run["request"] or time >= run["end"]:
                continue
            boundaries = [b for e, b in enumerate((boundary0, boundary1))
                          if self.user_table(shadow, e)]
            if boundaries:
                return min(boundaries), max(boundaries) + SOFT_LOAD_PS // SAMPLE_PS
        return None

    def block_entry(self, slot, group, near):
        """Earliest and latest time at which block (slot, group) can enter the transmitter's FIFO."""
        close = slot + eth.SYMBOL_SLOTS + CLOSE_SLOTS + self.shape["delays"] // 32 + 3
        low = self.ps_of(SLOT_SAMPLES * (close - 1), near)
        high = self.ps_of(SLOT_SAMPLES * (close + 2), near) + (group + 1) * BLOCK_FILL_PS
        return low, high

    def pause_holds(self):
        holds = []
        for time, frame, note in self.frames_rx:
            if note.startswith("pause"):
                end = time + 8000 * (len(frame) + 8)
                holds.append((end, end + int(note.split()[1]) * 512 * 1000))
        return holds

    def held(self, low, high):
        """End of the latest pause hold that overlaps low .. high, or None.

        The blocks that gathered during a hold go out first when it ends, so a
        block that enters up to FIFO_DRAIN_PS after a hold waits for them.
        """
        ends = [end for start, end in self.holds if start <= high and end >= low]
        return max(ends) if ends else None

    def code_loads(self, run):
        """Per user, the (sample_time written, sample_time loaded by) of each code load in a run.

        After a finger reset the bank writes every user of its committed copy
        again, and at each commit boundary every user of that engine that is
        new or has a new code or offset.
        """
        per_unit = self.shape["users"] // 4
        writes = []
        if run["kind"] == "finger":
            resets = [t for t in self.core_resets + self.board_resets() if t <= run["request"]]
            since = max(resets) if resets else 0
            before = [c for c in self.commits if since <= c[0] < run["request"]]
            if before:
                shadow = before[-1][3]
                users = {u: e for engine in range(2) for u, e in self.user_table(shadow, engine).items()}
                writes.append((self.sample_of(run["response"]) + SOFT_LOAD_PS // SAMPLE_PS, users))
        held = dict(writes[0][1]) if writes else {}
        for time, boundary0, boundary1, shadow, _, _ in self.commits:
            if not run["request"] <= time < run["end"]:
                continue
            for engine, boundary in ((0, boundary0), (1, boundary1)):
                table = self.user_table(shadow, engine)
                new = {u: e for u, e in table.items() if held.get(u) != e}
                held.update(new)
                if new:
                    writes.append((boundary + SOFT_LOAD_PS // SAMPLE_PS, new))
        loads = {}
        busy = {}
        for written, users in sorted(writes, key=lambda w: w[0]):
            for user in sorted(users):
                unit = user // per_unit
                busy[unit] = max(busy.get(unit, written), written) + CODE_LOAD_SAMPLES
                loads.setdefault(user, []).append((written, busy[unit]))
        return loads

    def soft_model(self, steps, run):
        """Soft symbols of the run, and the users whose symbols the rules leave undefined.

        The bank takes each user's code and frame offset from the committed
        table, so a user whose entry changed while it held fingers, or whose
        finger took effect before its code was loaded, is not defined until the
        next restart. A change of LMS_STEP or FILTER_SHIFT while fingers are
        placed is not modelled, and fails.
        """
        records, users, undefined, steps_of, shifts = [], {}, set(), set(), set()
        for _, (shadow, core), _, slots in steps:
            sent = [slot for slot in slots if slot.sent]
            if not sent:
                continue
            records += sent
            engine = sent[0].user // self.shape["users_per_engine"]
            entry = self.user_table(shadow, engine).get(sent[0].user)
            if users.setdefault(sent[0].user, entry) != entry:
                undefined.add(sent[0].user)
            steps_of.add(shadow.get(0x0022, params.LMS_STEP_DEFAULT) & 0xF)
            shifts.add(core.get(0x000C, params.FILTER_SHIFT_DEFAULT) & 0x1F)
        loads = self.code_loads(run)
        for record in records:
            if record.action != detect.ASSIGNED:
                continue
            before = [ready for written, ready in loads.get(record.user, [])
                      if written <= record.effect_time]
            if not before or record.effect_time < before[-1]:
                undefined.add(record.user)
        if len(steps_of) > 1 or len(shifts) > 1:
            self.fail(f"LMS_STEP or FILTER_SHIFT changed while fingers were placed in the bank run"
                      f" from {run['request']} ps, which the soft-symbol check cannot model")
        step = min(steps_of) if steps_of else params.LMS_STEP_DEFAULT
        shift = min(shifts) if shifts else params.FILTER_SHIFT_DEFAULT
        start, count = self.case["start_time"], self.case["samples"]
        first = self.sample_of(run["request"])
        if not start - RUN_MARGIN_SAMPLES <= first < start + count:
            # A RETIME to stamps outside the stimulus' own times moved sample_time,
            # and the run counts in the new times.
            start = first - RUN_MARGIN_SAMPLES
            count = self.sample_of(run["end"]) + RUN_MARGIN_SAMPLES - start
        x, _ = self.aligned(start, count, list(range(8)))
        samples = chain.finger_samples(chain.chip_filter(x), shift)
        return finger.run_bank(samples, start, {u: e for u, e in users.items() if e}, records,
                               self.variant, step), undefined

    def check_soft_symbols(self):
        """Every soft-symbol block against the model, and every lost block against the rules."""
        if self.ended is None:
            return
        blocks = self.symbol_frames()
        self.soft_checked = 0
        self.soft_undefined = 0
        self.clock = self.sample_clock()
        self.soft_enable = self.enable_history()
        self.holds = self.pause_holds()
        groups = self.shape["users"] // eth.SYMBOL_USERS
        runs = self.bank_runs()
        for n, run in enumerate(runs):
            following = runs[n + 1]["settle"] if n + 1 < len(runs) else None
            run["blocks"] = [(t, b) for t, b in blocks
                             if t >= run["settle"] and (following is None or t < following)]
        if self.case.get("soft_symbols") and not blocks:
            self.fail("no soft-symbol block was sent")

        # entry windows, and the order in which the bank hands blocks to the FIFO
        entries = {}
        for number, run in enumerate(runs):
            run["number"] = number
            for time, block in run["blocks"]:
                group = block.first_user // eth.SYMBOL_USERS
                entries[time] = self.block_entry(block.first_slot, group, run["settle"]) + (
                    (number, block.first_slot, group),)
        self.block_entries = entries
        self.soft_fifo_drops = 0

        last_count = None
        for run in runs:
            self.check_run(run, groups, entries, last_count)
            if run["blocks"]:
                last_count = max(b.block_count for _, b in run["blocks"])

        if self.case.get("fingers_back"):
            for run in runs:
                if run["kind"] != "finger":
                    continue
                counts = [b.block_count for _, b in run["blocks"]]
                if not counts or counts[0] != 0:
                    self.fail(f"bank run from {run['request']} ps: first block after the finger"
                              f" reset has count {counts[0] if counts else 'none'}, not 0")

        if self.case.get("soft_drops") and not self.soft_fifo_drops:
            self.fail("the case expects soft-symbol blocks dropped on a full FIFO, and none was")

    def check_run(self, run, groups, entries, last_count):
        blocks = run["blocks"]
        label = f"bank run from {run['request']} ps"
        if not blocks:
            base = None
        elif run["kind"] == "core":
            base = None
            if last_count is not None and blocks[0][1].block_count <= last_count:
                self.fail(f"{label}: block count {blocks[0][1].block_count} after a core reset"
                          f" does not go on from {last_count}")
        else:
            base = 0

        # order, one origin for every block, no repeat
        origin = None
        seen = {}
        previous = None
        for time, block in blocks:
            group = block.first_user // eth.SYMBOL_USERS
            start = (block.first_slot - eth.SYMBOL_SLOTS * block.block_count) % SLOT_SPAN
            if origin is None:
                origin = start
            elif start != origin:
                self.fail(f"soft-symbol block at {time} ps: slot {block.first_slot} with count"
                          f" {block.block_count} leaves a gap in one of slot and count only")
            key = (block.block_count, group)
            if key in seen:
                self.fail(f"soft-symbol block at {time} ps: group {group} count"
                          f" {block.block_count} sent twice")
            if previous is not None and key < previous:
                self.fail(f"soft-symbol block at {time} ps: group {group} count {block.block_count}"
                          f" after group {previous[1]} count {previous[0]}")
            previous = max(key, previous) if previous else key
            seen[key] = (time, block)

        # the first block after the restart
        anchor = self.run_anchor(run)
        if blocks and anchor is None:
            self.fail(f"{label}: soft-symbol blocks although no user was committed")
            return
        if anchor is not None:
            # The first symbol to leave may be that of the slot whose symbols
            # are due when the user is loaded, ND/32 + 3 slots back.
            latency = self.shape["delays"] // 32 + 3
            low = (anchor[0] // SLOT_SAMPLES - latency - 1) // eth.SYMBOL_SLOTS * eth.SYMBOL_SLOTS
            high = (anchor[1] // SLOT_SAMPLES + 2) // eth.SYMBOL_SLOTS * eth.SYMBOL_SLOTS
            if base == 0 and origin is not None and not low <= origin <= high:
                self.fail(f"{label}: first block at slot {origin}, outside slots {low} to {high}"
                          f" of the first soft symbol")
            first = origin if base == 0 else high
            self.expect_blocks(run, groups, first, seen, label)

        # the symbols
        if not blocks:
            return
        steps = [step for step in self.finger_steps
                 if not step[2] and run["request"] <= step[0] < run["end"]]
        model, undefined = self.soft_model(steps, run)
        if undefined and self.case.get("soft_defined"):
            self.fail(f"{label}: users {sorted(undefined)} are not defined by the rules, so the case"
                      f" does not check their symbols")
        retimed = [t for t in self.retimes if run["request"] <= t < run["end"]]
        for time, block in blocks:
            group = block.first_user // eth.SYMBOL_USERS
            low, high, order = entries[time]
            self.check_block_time(time, block, group, low, high, order)
            if self.enabled(low, high) == {0}:
                self.fail(f"soft-symbol block at {time} ps: sent while SOFT_ENABLE was clear")
            if retimed and time > min(retimed):
                self.soft_undefined += 1
                continue
            column = block.first_slot - model.first_slot
            if column < 0 or column + eth.SYMBOL_SLOTS > model.soft.shape[1]:
                self.fail(f"soft-symbol block at {time} ps: slots {block.first_slot} to"
                          f" {block.first_slot + 15} lie outside the stimulus")
                continue
            want = model.soft[block.first_user:block.first_user + eth.SYMBOL_USERS,
                              column:column + eth.SYMBOL_SLOTS].transpose(1, 0, 2)
            got = block.symbols.astype(np.int64)
            for user in undefined:
                if block.first_user <= user < block.first_user + eth.SYMBOL_USERS:
                    got[:, user - block.first_user] = want[:, user - block.first_user]
                    self.soft_undefined += 1
            bad = np.argwhere((got != want).any(axis=-1))
            if len(bad):
                slot, user = (int(v) for v in bad[0])
                self.fail(f"soft-symbol block at {time} ps: {len(bad)} symbols differ, first user"
                          f" {block.first_user + user} slot {block.first_slot + slot}:"
                          f" {tuple(int(v) for v in got[slot, user])},"
                          f" model {tuple(int(v) for v in want[slot, user])}")
            else:
                self.soft_checked += 1

    def check_block_time(self, time, block, group, low, high, order):
        if time < low - SOFT_SLACK_PS:
            self.fail(f"soft-symbol block at {time} ps: slot {block.first_slot} group {group}"
                      f" sent before its last symbols could exist ({low} ps)")
        deadline = self.deadline(low, high, group, time)
        if time > deadline:
            self.fail(f"soft-symbol block at {time} ps: slot {block.first_slot} group {group}"
                      f" sent after {deadline} ps")
        waiting = self.fifo_pending(high, order)
        if waiting >= FIFO_BLOCKS:
            self.fail(f"soft-symbol block at {time} ps: slot {block.first_slot} group {group}"
                      f" was kept although {waiting} blocks filled the FIFO")

    def expect_blocks(self, run, groups, first, seen, label):
        """Every block from the first slot of a run on is sent or lost by a stated rule."""
        sent = {(b.first_slot, b.first_user // eth.SYMBOL_USERS) for _, b in seen.values()}
        slot = first
        while True:
            due = [self.block_due(slot, group, run["settle"]) for group in range(groups)]
            if due[0][2] > run["end"]:
                break
            for group, (low, high, deadline) in enumerate(due):
                if (slot, group) in sent or deadline > run["end"]:
                    continue
                cause = self.loss_cause(low, high, (run["number"], slot, group))
                if cause is None:
                    self.fail(f"{label}: soft-symbol block of slot {slot} group {group} is missing")
                elif cause == "fifo":
                    self.soft_fifo_drops += 1
            slot = (slot + eth.SYMBOL_SLOTS) % SLOT_SPAN

    def block_due(self, slot, group, near):
        """Entry window of a block and the time by which it must have started on the wire."""
        low, high = self.block_entry(slot, group, near)
        return low, high, self.deadline(low, high, group, high + (group + 1) * FRAME_PS)

    def deadline(self, low, high, group, until):
        """Latest start on the wire of a block that enters the FIFO in low .. high.

        It waits for one frame of another stream and the blocks of its lower
        groups, and after a pause also for the blocks that gathered meanwhile.
        """
        latest = high + (group + 1) * FRAME_PS + SOFT_SLACK_PS
        hold = self.held(low - FIFO_DRAIN_PS, max(until, latest))
        if hold is not None:
            latest = max(latest + FIFO_BLOCKS * FRAME_PS, hold + FIFO_DRAIN_PS + SOFT_SLACK_PS)
        return latest

    def loss_cause(self, low, high, order):
        """The stated rule under which a block entering in low .. high may be lost, or None."""
        if 0 in self.enabled(low, high):
            return "disabled"
        resets = [t for t in self.finger_resets + self.core_resets if low - SETTLE_PS <= t]
        resets += [r for _, r, a, d in self.system_writes if a == 0x0004 and d & RESET_SYS
                   and low - SETTLE_PS <= r]
        if any(t <= high + FIFO_DRAIN_PS for t in resets):
            return "reset"
        # Six whole blocks and the start of one on the wire leave too little
        # room. The FIFO fills only under a pause or while its backlog drains.
        if (self.held(low - FIFO_DRAIN_PS, high) is not None
                and self.fifo_pending(low, order) >= FIFO_BLOCKS - 1):
            return "fifo"
        return None

    def fifo_pending(self, time, order):
        """Blocks handed to the FIFO before the one at order and not yet on the wire at time."""
        return sum(1 for sent, entry in self.block_entries.items() if entry[2] < order and sent > time)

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

    def check_stream_rates(self):
        """Block counts, payload rate, framing and refresh over a full-length run.

        The rate window opens when every user of the variant first holds the
        case's number of fingers and closes with the last block, and it must
        last the refresh limit of the variant or more.
        """
        wanted = self.case.get("stream_rates")
        if not wanted or self.ended is None:
            return
        groups = self.shape["users"] // eth.SYMBOL_USERS
        lengths = {time: len(frame) for time, frame, note in self.frames_tx}
        blocks = self.symbol_frames()
        if not blocks:
            self.fail("stream rates: no soft-symbol block was sent")
            return

        # counts and slots per group, without a gap
        per_group = {group: [] for group in range(groups)}
        for time, block in blocks:
            per_group[block.first_user // eth.SYMBOL_USERS].append((time, block))
        for group, entries in per_group.items():
            for (_, before), (time, after) in zip(entries, entries[1:]):
                if (after.block_count - before.block_count) & 0xFFFF != 1 or (
                        after.first_slot - before.first_slot) % SLOT_SPAN != eth.SYMBOL_SLOTS:
                    self.fail(f"stream rates: group {group} block at {time} ps has count"
                              f" {after.block_count} slot {after.first_slot} after count"
                              f" {before.block_count} slot {before.first_slot}")
        # every group of each burst, except a burst cut by the end of the run
        cut = self.ended - (groups + 1) * FRAME_PS
        bursts = {block.first_slot for time, block in per_group[0] if time < cut}
        for group, entries in per_group.items():
            missing = sorted(bursts - {block.first_slot for _, block in entries})
            if missing:
                self.fail(f"stream rates: group {group} sent no block of slot {missing[0]}"
                          f" and {len(missing) - 1} more bursts")

        # fingers held after each allocator step, from its effect time on
        held, changes = {}, []
        for time, _, stale, slots in self.finger_steps:
            if stale:
                continue
            count = sum(1 for slot in slots if slot.action in (detect.KEPT, detect.ASSIGNED))
            effect = next((slot.effect_time for slot in slots if slot.action != detect.NONE), None)
            at = self.ps_of(effect, time) if effect is not None else time
            changes.append((at, slots[0].user if effect is not None else None, count))
        full_since, short_steps, least = None, 0, wanted["fingers"]
        for at, user, count in sorted((c for c in changes if c[1] is not None), key=lambda c: c[0]):
            held[user] = count
            complete = (len(held) == self.shape["users"]
                        and min(held.values()) >= wanted["fingers"])
            if complete and full_since is None:
                full_since = at
            elif full_since is not None and count < wanted["fingers"]:
                short_steps += 1
                least = min(least, count)
        if full_since is None:
            self.fail(f"stream rates: {sum(1 for c in held.values() if c >= wanted['fingers'])} of"
                      f" {self.shape['users']} users reached {wanted['fingers']} fingers")
            return

        # payload and line rate inside the window
        inside = [(time, block) for time, block in per_group[0] if time >= full_since]
        window = [(time, block) for time, block in blocks if inside and time >= inside[0][0]]
        span = inside[-1][0] - inside[0][0] if len(inside) > 1 else 0
        if span < wanted["round_ms"] * 1_000_000_000:
            self.fail(f"stream rates: every user held {wanted['fingers']} fingers for"
                      f" {span / 1e9:.2f} ms of blocks, less than the round of {wanted['round_ms']} ms")
        if span == 0:
            return
        # A block can wait behind a dump frame, so the block period is the slope
        # of a straight line through the times of group 0, not the two ends.
        symbol_bits = 8 * 4 * eth.SYMBOL_USERS * eth.SYMBOL_SLOTS
        period = np.polyfit(np.arange(len(inside)), [time for time, _ in inside], 1)[0]
        payload = groups * symbol_bits * 1e6 / period

        def wire_bits(time):
            return 8 * (lengths[time] + len(eth.PREAMBLE) + eth.GAP_BYTES)

        framing = max(wire_bits(time) for time, _ in window) / symbol_bits - 1
        spacing = max(b[0] - a[0] for a, b in zip(inside, inside[1:]))
        if payload < wanted["payload_mbps"] * 0.999:
            self.fail(f"stream rates: payload {payload:.2f} Mb/s below {wanted['payload_mbps']} Mb/s")
        if framing > wanted["framing_max"]:
            self.fail(f"stream rates: framing {100 * framing:.2f}% of the symbols, above"
                      f" {100 * wanted['framing_max']:.0f}%")

        # link share of each frame type in the window, at 1 bit per ns
        share = {}
        last = inside[-1][0]
        for time, payload_bytes in self.payloads:
            if inside[0][0] <= time < last:
                kind = payload_bytes[0]
                share[kind] = share.get(kind, 0) + wire_bits(time)
        names = {eth.TYPE_SYMBOLS: "blocks", eth.TYPE_DUMP: "dumps", eth.TYPE_PEAKS: "reports",
                 eth.TYPE_RESPONSE: "responses", eth.TYPE_SNAPSHOT: "snapshot"}

        # refresh of every user, between the last jobs of its consecutive grids
        # The start of the first job's frame serves as the user's frame offset.
        last_jobs = {}
        for _, _, report in self.reports:
            unit = report.first_time - params.SAMPLES_PER_SYMBOL * report.first_symbol
            jobs = self.grid_jobs(report.first_time, report.first_symbol, report.accum_count, unit)
            last_jobs.setdefault(report.user, []).append(jobs[-1][1])
        refresh = {user: max(b - a for a, b in zip(times, times[1:]))
                   for user, times in last_jobs.items() if len(times) > 1}
        unmeasured = sorted(set(range(self.shape["users"])) - set(refresh))
        if unmeasured:
            self.fail(f"stream rates: users {unmeasured} had fewer than two grids, so their refresh"
                      f" was not measured")
        worst = max(refresh, key=refresh.get) if refresh else None
        if worst is not None and refresh[worst] * SAMPLE_PS > wanted["round_ms"] * 1_000_000_000:
            self.fail(f"stream rates: user {worst} refreshed after"
                      f" {refresh[worst] * SAMPLE_PS / 1e9:.3f} ms")

        self.stream_summary = [
            f"blocks per group: {', '.join(str(len(e)) for e in per_group.values())}, counts"
            f" {per_group[0][0][1].block_count} to {per_group[0][-1][1].block_count}, slots"
            f" {per_group[0][0][1].first_slot} to {per_group[0][-1][1].first_slot + 15}",
            f"every user with {wanted['fingers']} fingers from {full_since / 1e9:.3f} ms,"
            f" {short_steps} later grids left a user with fewer (least {least})",
            f"window {inside[0][0] / 1e9:.3f} to {last / 1e9:.3f} ms ({span / 1e9:.3f} ms),"
            f" {len(window)} blocks",
            f"payload {payload:.3f} Mb/s, line {payload * (1 + framing):.3f} Mb/s, framing"
            f" {100 * framing:.2f}% of the symbols, widest block spacing {spacing / 1e6:.2f} us",
            "link share: " + ", ".join(f"{names.get(k, hex(k))} {100 * v / (span / 1000):.1f}%"
                                       for k, v in sorted(share.items(), key=lambda i: -i[1])),
        ]
        if worst is not None:
            self.stream_summary.append(
                f"refresh: {len(refresh)} users measured, worst {refresh[worst] * SAMPLE_PS / 1e9:.3f} ms"
                f" (user {worst}), best {min(refresh.values()) * SAMPLE_PS / 1e9:.3f} ms")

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
    parser.add_argument("--netlist", action="store_true",
                        help="the log is of a netlist, which keeps no core-internal events")
    args = parser.parse_args()

    with open(args.case) as handle:
        case = json.load(handle)
    checker = Checker(args.variant, case, args.stimulus)
    try:
        checker.parse_log(args.log)
        checker.check_tx_frames()
        checker.check_registers()
        checker.check_sample_time()
        checker.check_reports()
        checker.check_missing_grids(checker.ended)
        # A netlist keeps none of the core's signals that these two checks
        # read, so they run on the RTL only and the run says so.
        if args.netlist:
            print("not checked on a netlist: COMMIT latency and report hand-offs inside the core")
        else:
            checker.check_commit_latency()
            checker.check_report_latency()
        checker.check_aimed_resets()
        checker.check_records()
        checker.check_finger_steps()
        checker.check_soft_symbols()
        checker.check_snapshots()
        if args.netlist:
            print("not checked on a netlist: aligned samples at the chip filters")
        else:
            checker.check_aligned()
        checker.check_pause()
        checker.check_expectations(args.script)
        checker.check_stream_rates()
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
    if getattr(checker, "soft_checked", 0) or getattr(checker, "soft_undefined", 0):
        print(f"soft symbols: {checker.soft_checked} blocks equal to the model,"
              f" {checker.soft_undefined} blocks or user entries undefined by rule,"
              f" {checker.soft_fifo_drops} blocks lost on a full FIFO")
    for line in getattr(checker, "stream_summary", []):
        print(line)
    offsets = getattr(checker, "sample_time_offsets", [])
    if offsets:
        print(f"SAMPLE_TIME: {len(offsets)} reads, {min(offsets)} to {max(offsets)} samples from"
              f" the stamp sent with the request")
    if getattr(checker, "aligned_checked", 0):
        print(f"aligned samples: {checker.aligned_checked} strobes checked")
    snapshots = getattr(checker, "snapshot_readouts", 0)
    for time, engine, user, first in checker.lost_reports:
        print(f"report dropped by a clk_sys reset before {time} ps: engine {engine} user {user}"
              f" T {first}")
    print(f"checked {len(checker.frames_tx) if hasattr(checker, 'frames_tx') else 0} frames,"
          f" {reports} peak reports, {snapshots} snapshot readouts, {len(checker.errors)} errors")
    return 1 if checker.errors else 0


if __name__ == "__main__":
    sys.exit(main())

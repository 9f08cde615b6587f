import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from stps import eth  # noqa: E402
from stps.endpoint import (OP_READ, OP_WRITE, STATUS_EXECUTED, STATUS_IN_RESET,  # noqa: E402
                           HostSession, RegisterEndpoint)

CASES = Path(__file__).resolve().parents[2] / "tests/cases/replay_cases.txt"


# replay cases shared with the RTL testbench

class Target:
    """The testbench's register target: 16 words, every answer shows the access count."""

    def __init__(self):
        self.words = [0] * 16
        self.accesses = 0
        self.refuse = None

    def execute(self, write, address, data):
        if self.refuse is not None:
            status, self.refuse = self.refuse, None
            return status, 0, 0
        self.accesses += 1
        if write:
            self.words[address & 15] = data
            return STATUS_EXECUTED, self.accesses, ~data
        return STATUS_EXECUTED, self.words[address & 15], self.accesses


def read_cases():
    cases = {}
    steps = None
    for line in CASES.read_text().splitlines():
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if fields[0] == "case":
            steps = cases.setdefault(fields[1], [])
        else:
            steps.append((fields[0], [int(f, 16) for f in fields[1:]]))
    return cases


def run_case(steps):
    target = Target()
    endpoint = RegisterEndpoint(target.execute)
    responses = []
    hold = False
    for index, (keyword, values) in enumerate(steps):
        if keyword in ("request", "raw"):
            if index + 1 < len(steps) and steps[index + 1][0] == "reset-at-done":
                hold = True
            if keyword == "request":
                payload = eth.RegisterRequest(*values).pack()
                payload += bytes(48 - len(payload))
            else:
                count, words = values[0], values[1:]
                assert len(words) == count
                payload = b"".join(w.to_bytes(4, "big") for w in words)
            if hold:
                # abandoned by a reset after the target ran it
                hold = False
                request = eth.RegisterRequest.unpack(payload)
                target.execute(request.op == OP_WRITE, request.address, request.data)
                continue
            answer = endpoint.receive(payload)
            if answer is not None:
                responses.append(eth.RegisterResponse.unpack(answer))
        elif keyword == "expect":
            assert responses, "no response"
            got = responses.pop(0)
            want = eth.RegisterResponse(*values)
            assert got == want
        elif keyword == "silent":
            assert not responses
        elif keyword == "refuse":
            target.refuse = values[0]
        elif keyword == "hold":
            hold = True
        elif keyword == "delay":
            pass
        elif keyword in ("reset", "reset-at-done"):
            endpoint.reset()
        elif keyword == "accesses":
            assert target.accesses == values[0]
        else:
            raise ValueError(f"unknown step {keyword}")
    assert not responses, "responses left over"


CASE_STEPS = read_cases()


def test_case_file_has_cases():
    assert len(CASE_STEPS) >= 10


@pytest.mark.parametrize("name", sorted(CASE_STEPS))
def test_replay_case(name):
    run_case(CASE_STEPS[name])


def test_case_runner_catches_a_wrong_expectation():
    steps = [("request", [0, 0, 0, 6, 0]), ("expect", [0, 0, 0, 6, 0, 2])]
    with pytest.raises(AssertionError):
        run_case(steps)


# endpoint rules one at a time

def test_reset_keeps_number_and_steps_epoch():
    endpoint = RegisterEndpoint(lambda w, a, d: (0, 0, 0))
    endpoint.receive(eth.RegisterRequest(OP_WRITE, 0, 0, 6, 1).pack())
    endpoint.reset()
    endpoint.reset()
    assert (endpoint.epoch, endpoint.next_sequence) == (2, 1)


def test_epoch_wraps_at_16_bits():
    endpoint = RegisterEndpoint(lambda w, a, d: (0, 0, 0))
    endpoint.epoch = 0xFFFF
    endpoint.reset()
    assert endpoint.epoch == 0


def test_non_request_frames_are_dropped():
    endpoint = RegisterEndpoint(lambda w, a, d: pytest.fail("executed"))
    assert endpoint.receive(bytes([0x81]) + bytes(45)) is None
    assert endpoint.receive(bytes([0x01, 0x00])) is None
    assert endpoint.receive(bytes([0x01, 0x07]) + bytes(44)) is None


# host and endpoint over a lossy, duplicating, reordering channel

class LossyLink:
    def __init__(self, rng):
        self.rng = rng
        self.frames = []

    def send(self, frame):
        if self.rng.random() < 0.25:
            return
        self.frames.append(frame)
        if self.rng.random() < 0.1:
            self.frames.append(frame)

    def take(self):
        if not self.frames:
            return None
        return self.frames.pop(self.rng.randrange(len(self.frames)))


@pytest.mark.parametrize("seed", range(20))
def test_host_sees_every_write_once_through_resets(seed):
    rng = random.Random(seed)
    words = [0] * 16
    runs = {}

    def execute(write, address, data):
        if rng.random() < 0.05:
            return STATUS_IN_RESET, 0, 0
        if write:
            runs[data] = runs.get(data, 0) + 1
            words[address & 15] = data
            return STATUS_EXECUTED, 0, 0
        return STATUS_EXECUTED, words[address & 15], 0

    endpoint = RegisterEndpoint(execute)
    host = HostSession()
    down, up = LossyLink(rng), LossyLink(rng)
    belief = 0
    for index in range(60):
        write = rng.random() < 0.5
        value = 0x100 + index
        down.send(host.start(OP_WRITE if write else OP_READ, 6, value if write else 0))
        for _ in range(10000):
            if rng.random() < 0.05:
                endpoint.reset()
                words[6] = 0
            frame = down.take()
            if frame is not None:
                answer = endpoint.receive(frame)
                if answer is not None:
                    up.send(answer)
            answer = up.take()
            final = host.accept(answer) if answer is not None else None
            if host.epoch_changed:
                host.epoch_changed = False
                belief = 0
            if final is not None:
                break
            if not down.frames and not up.frames:
                down.send(host.request())
        else:
            pytest.fail(f"request {index} never finished")
        if final.status == STATUS_EXECUTED and final.epoch == host.epoch:
            if write:
                belief = value
            else:
                assert final.data == belief
        if write:
            assert runs.get(value, 0) == (1 if final.status == STATUS_EXECUTED else 0)

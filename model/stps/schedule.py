"""User schedule of one search engine, in sample_time strobes.

sample_time t lies at index t mod 100,000 of radio frame (t div 100,000) mod 8,
and the model assumes that sample_time never wraps 2^32. The start of radio
frame f is therefore 100,000 f, and user frame f of a user with offset o
starts at 100,000 f + o.
"""

from dataclasses import dataclass, field

from . import params

USER_SWITCH = params.SAMPLES_PER_SYMBOL


def window(variant):
    """W, the number of samples one symbol job reads."""
    return 510 + params.VARIANTS[variant]["delays"]


def job_start(variant, delay0, latency=params.LATENCY_DEFAULT):
    """Strobe S on which the job of delay-0 sample T starts."""
    return delay0 + window(variant) + latency + params.FILTER_DELAY


def symbol_time(offset, frame, symbol):
    """Delay-0 sample T of pilot symbol k of user frame f."""
    return params.SAMPLES_PER_FRAME * frame + offset + params.SAMPLES_PER_SYMBOL * symbol


def next_symbol(frame, symbol):
    if symbol + 1 < params.PILOT_SYMBOLS_PER_FRAME:
        return frame, symbol + 1
    return frame + 1, 0


def first_symbol_after(variant, offset, boundary, latency=params.LATENCY_DEFAULT):
    """(frame, k) of the earliest pilot symbol whose job starts at or after ``boundary``."""
    earliest = boundary - window(variant) - latency - params.FILTER_DELAY
    frame = (earliest - offset) // params.SAMPLES_PER_FRAME
    into = earliest - offset - params.SAMPLES_PER_FRAME * frame
    symbol = -(-into // params.SAMPLES_PER_SYMBOL)
    if symbol >= params.PILOT_SYMBOLS_PER_FRAME:
        return frame + 1, 0
    return frame, symbol


@dataclass(frozen=True)
class Job:
    user: int
    frame: int
    symbol: int
    delay0: int
    start: int


@dataclass
class Grid:
    engine: int
    user: int
    jobs: list = field(default_factory=list)

    @property
    def first_symbol(self):
        return self.jobs[0].symbol

    @property
    def first_time(self):
        return self.jobs[0].delay0

    @property
    def last_start(self):
        return self.jobs[-1].start

    @property
    def boundary(self):
        return self.last_start + USER_SWITCH

    @property
    def effect_time(self):
        return self.last_start + params.EFFECT_DELAY

    @property
    def accum_count(self):
        return len(self.jobs)


def grid_jobs(variant, user, offset, boundary, accum_count, latency=params.LATENCY_DEFAULT):
    """Jobs of one grid of ``user`` started from ``boundary``."""
    frame, symbol = first_symbol_after(variant, offset, boundary, latency)
    jobs = []
    for _ in range(accum_count):
        delay0 = symbol_time(offset, frame, symbol)
        jobs.append(Job(user, frame, symbol, delay0, job_start(variant, delay0, latency)))
        frame, symbol = next_symbol(frame, symbol)
    return jobs


class EngineSchedule:
    """Round-robin schedule of one engine's active users.

    ``offsets`` maps each active user to its frame offset in samples. Users
    are visited in ascending order, and after a table change the engine goes
    on with the lowest active user above the last one it served, wrapping.
    """

    def __init__(self, variant, engine, offsets, accum_count=params.ACCUM_COUNT_DEFAULT,
                 latency=params.LATENCY_DEFAULT, boundary=0):
        self.variant = variant
        self.engine = engine
        self.latency = latency
        self.last_user = None
        self.boundary = boundary
        self.load(offsets, accum_count)

    def load(self, offsets, accum_count=None):
        per_engine = params.VARIANTS[self.variant]["users_per_engine"]
        first = self.engine * per_engine
        for user in offsets:
            if not first <= user < first + per_engine:
                raise ValueError(f"user {user} does not belong to engine {self.engine}")
        self.offsets = dict(sorted(offsets.items()))
        if accum_count is not None:
            if not 1 <= accum_count <= 255:
                raise ValueError(f"ACCUM_COUNT {accum_count} is outside 1 to 255")
            self.accum_count = accum_count

    def next_user(self):
        users = list(self.offsets)
        if not users:
            return None
        if self.last_user is None:
            return users[0]
        later = [u for u in users if u > self.last_user]
        return later[0] if later else users[0]

    def next_grid(self):
        """The next grid, or None for an idle engine."""
        user = self.next_user()
        if user is None:
            return None
        grid = Grid(self.engine, user, grid_jobs(self.variant, user, self.offsets[user],
                                                 self.boundary, self.accum_count, self.latency))
        self.last_user = user
        self.boundary = grid.boundary
        return grid

    def commit(self, boundary, offsets, accum_count=None):
        """Apply a new table at ``boundary``, which must be this engine's next user boundary.

        An idle engine has a boundary on every strobe, so any later time is
        accepted there.
        """
        if self.offsets and boundary != self.boundary:
            raise ValueError(f"engine {self.engine}: {boundary} is not its next boundary {self.boundary}")
        if boundary < self.boundary:
            raise ValueError(f"engine {self.engine}: commit at {boundary} lies before {self.boundary}")
        self.boundary = boundary
        self.load(offsets, accum_count)

    def grids_until(self, time):
        """Every grid whose last job starts before ``time``."""
        grids = []
        while True:
            saved = (self.last_user, self.boundary)
            grid = self.next_grid()
            if grid is None:
                return grids
            if grid.last_start >= time:
                self.last_user, self.boundary = saved
                return grids
            grids.append(grid)


def refresh_times(grids):
    """Longest interval between the last job starts of consecutive grids, per user."""
    last = {}
    worst = {}
    for grid in grids:
        if grid.user in last:
            worst[grid.user] = max(worst.get(grid.user, 0), grid.last_start - last[grid.user])
        last[grid.user] = grid.last_start
    return worst


def worst_refresh(variant, engine, offsets, accum_count=params.ACCUM_COUNT_DEFAULT,
                  latency=params.LATENCY_DEFAULT, rounds=8, boundary=0):
    """Worst refresh in strobes over ``rounds`` visits of every user."""
    schedule = EngineSchedule(variant, engine, offsets, accum_count, latency, boundary)
    grids = [schedule.next_grid() for _ in range(rounds * len(offsets))]
    times = refresh_times(grids)
    return max(times.values()) if times else 0

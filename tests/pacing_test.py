#!/usr/bin/env python3
import os
import random
import sys
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import pacing  # noqa: E402

# Limits are restated here so that a wrong limit in the model is caught.
FRAME_WORDS = 4352
BUFFER_WORDS = 512
FILL_LIMIT = 496
JOIN_LIMIT = 464
TIMEOUT_CYCLES = 256
START_WAIT = 16
ARM_POSITION = 4340
LARGEST_DELAY = 447
LATE, SKEW, SLOW, DELAY_LIMITED, TIMEOUT = 1, 2, 4, 8, 16
ALL_FLAGS = LATE | SKEW | SLOW | DELAY_LIMITED | TIMEOUT

RX_PERIOD = 14285    # 0.1 ps
CORE_PERIOD = 8888   # 0.1 ps
GAP_PERIOD = 590     # one idle receive cycle in this many, about 111.81 of 112.0 Gb/s

results = []


def check(name, condition, detail=""):
    results.append(bool(condition))
    status = "PASS" if condition else "FAIL"
    print(f"{status} {name}" + (f" ({detail})" if detail and not condition else ""))


def run(name, body):
    try:
        body()
    except Exception:
        traceback.print_exc()
        check(name + " ran to completion", False)


# MEMBER STREAMS

class Source:
    """Word arrivals of one member at core cycle granularity.

    A positive skew makes the member's frame starts arrive that many words
    after those of a member at skew 0. Lock is declared on the first frame
    start word at or after a lock request and dropped at an unlock cycle.
    """

    def __init__(self, skew=0, phase=0, lock_at=(0,), unlock_at=(), stops=()):
        self.skew = skew
        self.phase = phase
        self.lock_at = sorted(lock_at)
        self.unlock_at = set(unlock_at)
        self.stops = stops
        self.receive_cycle = 0
        self.word = 0
        self.hunting = False
        self.locked = False

    def inputs(self, cycle):
        if cycle in self.unlock_at:
            self.locked = False
            self.hunting = False
        if self.lock_at and cycle >= self.lock_at[0]:
            self.lock_at.pop(0)
            self.hunting = not self.locked

        edge = (self.phase + self.receive_cycle * RX_PERIOD) // CORE_PERIOD + 1
        if edge != cycle:
            return False, False, self.locked
        gap = self.receive_cycle % GAP_PERIOD == GAP_PERIOD - 1
        self.receive_cycle += 1
        if gap or any(start <= cycle < end for start, end in self.stops):
            return False, False, self.locked

        frame_start = (self.word - self.skew) % FRAME_WORDS == 0
        self.word += 1
        if self.hunting and frame_start:
            self.hunting = False
            self.locked = True
        return self.locked, frame_start and self.locked, self.locked


def idle_source():
    return Source(lock_at=())


# BENCH

class Bench:
    def __init__(self, sources, seed):
        rng = random.Random(seed)
        for source in sources:
            if source.phase == 0:
                source.phase = rng.randrange(RX_PERIOD)
        self.sources = sources + [idle_source() for _ in range(8 - len(sources))]
        self.model = pacing.GroupPace()
        self.cycle = 0
        self.errors = []
        self.sent = [[] for _ in self.sources]      # (cycle, index, strobe) per member
        self.joins = [[] for _ in self.sources]     # group index of every join
        self.join_occupancy = [[] for _ in self.sources]
        self.leaves = [[] for _ in self.sources]    # cycle of every removal
        self.last_word = [None for _ in self.sources]
        self.first_start = None
        self.first_starts = [None for _ in self.sources]
        self.delivered = [0 for _ in self.sources]  # words counted so far
        self.start_words = [set() for _ in self.sources]
        self.base = [None for _ in self.sources]    # delivered word number of group index 0
        self.next_word = [None for _ in self.sources]
        self.delays = [[] for _ in self.sources]    # (first index sent at the new delay, delay)
        self.holds = []                             # cycles with a held group frame start
        self.hold_occupancy = 0
        self.release_occupancy = []                 # deepest buffer at each strobe that ends a hold
        self.max_occupancy = 0
        self.max_stored = 0
        self.strobes = []
        self.waiting = []                           # CSTAT[0] after every cycle
        self.next_frame = 0                         # CSTAT[2:1] before the cycle

    def error(self, text):
        if len(self.errors) < 10:
            self.errors.append(f"cycle {self.cycle}: {text}")

    def run(self, cycles, events=None, stop_when=None):
        events = events or {}
        for _ in range(cycles):
            if self.cycle in events:
                events[self.cycle](self)
            self.next_frame = self.model.cstat() >> 1
            was_active = [member.active for member in self.model.members]
            delays = [member.delay for member in self.model.members]
            inputs = [source.inputs(self.cycle) for source in self.sources]
            for number, (count, frame_start, _) in enumerate(inputs):
                if count:
                    self.last_word[number] = self.cycle
                    if frame_start:
                        self.start_words[number].add(self.delivered[number])
                        self.first_start = self.first_start or self.cycle
                        if self.first_starts[number] is None:
                            self.first_starts[number] = self.cycle
                    self.delivered[number] += 1
            out = self.model.step(inputs)
            self.observe(out, was_active, delays)
            self.cycle += 1
            if stop_when and stop_when(self):
                return True
        return False

    def observe(self, out, was_active, delays):
        model = self.model
        active = model.active()
        # CSTAT[2:1] read before a cycle cannot foresee the group emptying in it
        emptied = any(was and not member.active for was, member in zip(was_active, model.members))
        if out.strobe:
            self.strobes.append((self.cycle, out.index))
            if out.frame != self.next_frame and not emptied:
                self.error(f"strobe in group frame {out.frame}, CSTAT[2:1] read {self.next_frame} before it")
            for member in active:
                if member.written <= out.index:
                    self.error(f"strobe {out.index} before member {model.members.index(member)} delivered it")

        # The strobe lowered every active lead by one, so add it back.
        if out.strobe and self.holds and self.holds[-1] == self.cycle - 1:
            deepest = max(model.occupancy(member) + 1 for member in active)
            self.release_occupancy.append((self.cycle, deepest))
        if out.holding:
            self.holds.append(self.cycle)

        self.waiting.append(model.cstat() & 1)
        for number, member in enumerate(model.members):
            if member.active and not was_active[number]:
                self.joins[number].append(out.index)
                self.base[number] = max(self.start_words[number]) - out.index
                self.next_word[number] = max(self.start_words[number])
                joined_with = member.written - out.index + member.delay
                self.join_occupancy[number].append(joined_with)
                if out.index % FRAME_WORDS:
                    self.error(f"member {number} joined at index {out.index}, off a group frame start")
                if joined_with > JOIN_LIMIT:
                    self.error(f"member {number} joined with occupancy {joined_with} at delay {member.delay}")
            if was_active[number] and not member.active:
                self.leaves[number].append(self.cycle)
            if member.delay != delays[number]:
                self.delays[number].append((member.stepped_at, member.delay))

            # Sent words
            index = out.sends[number]
            if index is not None:
                entry = member.buffer[index % BUFFER_WORDS]
                if index >= member.written:
                    self.error(f"member {number} read index {index} not below its written index {member.written}")
                elif entry is None or entry[0] != index:
                    self.error(f"member {number} word {index} overwritten before it was read")
                self.sent[number].append((self.cycle, index, out.strobe))
                word = index + self.base[number]
                if word != self.next_word[number] or word >= self.delivered[number]:
                    self.error(f"member {number} sent its word {word} out of order or before delivery")
                if (word in self.start_words[number]) != (index % FRAME_WORDS == 0):
                    self.error(f"member {number} frame start sent off a group frame start")
                self.next_word[number] = word + 1

            # Occupancy and stored words
            if member.active:
                lead = model.lead(member)
                occupancy = model.occupancy(member)
                stored = self.delivered[number] - self.next_word[number]
                if lead < 0:
                    self.error(f"member {number} lead {lead}")
                if occupancy != lead + member.delay:
                    self.error(f"member {number} occupancy {occupancy} at lead {lead} and delay {member.delay}")
                if stored != member.written - member.read:
                    self.error(f"member {number} holds {stored} words, model counts {member.written - member.read}")
                if stored != occupancy - member.hold + member.extra:
                    self.error(f"member {number} holds {stored} words at occupancy {occupancy}, "
                               f"hold {member.hold}, extra {member.extra}")
                self.max_occupancy = max(self.max_occupancy, occupancy)
                self.max_stored = max(self.max_stored, stored)
                if occupancy > FILL_LIMIT:
                    self.error(f"member {number} occupancy {occupancy}")
                if stored > FILL_LIMIT:
                    self.error(f"member {number} holds {stored} words")
                if out.holding:
                    self.hold_occupancy = max(self.hold_occupancy, occupancy)

    # CHECKS OVER THE RUN

    def stints(self, number):
        """Runs of consecutive cycles in which a member sent words, split at each join."""
        runs, current, joins = [], [], set(self.joins[number])
        for cycle, index, strobe in self.sent[number]:
            if current and index != current[-1][1] + 1 and index in joins:
                runs.append(current)
                current = []
            current.append((cycle, index, strobe))
        return runs + ([current] if current else [])

    def check_streams(self, name, numbers):
        for number in numbers:
            whole = True
            for stint in self.stints(number):
                indices = [index for _, index, _ in stint]
                if indices[0] % FRAME_WORDS or indices != list(range(indices[0], indices[0] + len(indices))):
                    whole = False
            check(f"{name}: member {number} sends every group word once, from a frame start", whole)

    def check_invariants(self, name):
        check(f"{name}: invariants at every cycle", not self.errors, "; ".join(self.errors[:3]))

    def lead(self, number):
        return self.model.lead(self.model.members[number])

    def deepest(self):
        return max(self.max_occupancy, self.max_stored)

    def strobe_cycle(self, index):
        return next((cycle for cycle, strobed in self.strobes if strobed == index), None)

    def fall(self, since):
        """First cycle from since after which CSTAT[0] reads 0."""
        return next((cycle for cycle in range(since, len(self.waiting)) if not self.waiting[cycle]), None)

    def aligned_from(self, number, first_index):
        """True if at every strobe from first_index the member sends index - delay."""
        sent = {cycle: index for cycle, index, strobe in self.sent[number] if strobe}
        delay = self.model.members[number].delay
        return all(sent.get(cycle) == index - delay for cycle, index in self.strobes if index >= first_index)


def commit(delays):
    def action(bench):
        for number, (delay, step) in delays.items():
            bench.model.set_pending(number, delay, step)
        bench.model.commit()
    return action


# SCENARIOS

def zero_skew():
    # Phases spread the eight frame start words over about four core cycles.
    bench = Bench([Source(phase=1 + 4444 * n) for n in range(8)], seed=1)
    bench.run(2 * 7100, stop_when=lambda b: b.model.next_index >= FRAME_WORDS)
    join_occupancy = bench.max_occupancy
    bench.max_occupancy = 0
    bench.run(3 * 7100)
    model = bench.model
    spread = max(bench.first_starts) - min(bench.first_starts)
    words_in_wait = (START_WAIT + 1) * CORE_PERIOD // RX_PERIOD + 1
    check("zero skew: the eight members lock within a few cycles", spread <= 5, str(bench.first_starts))
    check("zero skew: all eight members active", all(m.active for m in model.members))
    check("zero skew: group index 0 is strobed 16 cycles after the first frame start word",
          bench.strobes[0] == (bench.first_start + START_WAIT, 0),
          f"{bench.strobes[0]}, first frame start {bench.first_start}")
    check("zero skew: every member joins at group frame 0", bench.joins == [[0]] * 8, str(bench.joins))
    check("zero skew: every member sends the strobed word from index 0",
          all(bench.aligned_from(n, 0) for n in range(8)))
    check("zero skew: occupancy at the join is the wait's words, later a few words",
          join_occupancy <= words_in_wait and bench.max_occupancy <= 3, f"{join_occupancy}, {bench.max_occupancy}")
    check("zero skew: no flag set", not any(m.flags for m in model.members))
    bench.check_streams("zero skew", range(8))
    bench.check_invariants("zero skew")


def large_delay_start():
    bench = Bench([Source() for _ in range(8)], seed=11)
    model = bench.model
    delays = {n: (LARGEST_DELAY, 1) for n in range(7)}
    delays[7] = (470, 1)
    commit(delays)(bench)
    check("large delay: idle members take 447 and 470 at once, whatever the step",
          [m.delay for m in model.members] == [LARGEST_DELAY] * 7 + [470]
          and [m.target for m in model.members] == [LARGEST_DELAY] * 7 + [470])
    check("large delay: CSTAT[0] rises, the commit is tagged group frame 1", model.cstat() == 1, str(model.cstat()))
    bench.run(3 * 7100)
    check("large delay: members at 447 join at group frame 0", bench.joins[:7] == [[0]] * 7, str(bench.joins))
    check("large delay: each sends its first word at strobe 447 and then index - 447",
          all(bench.sent[n] and bench.sent[n][0][1] == 0 and (bench.sent[n][0][0], LARGEST_DELAY) in bench.strobes
              and bench.aligned_from(n, LARGEST_DELAY) for n in range(7)))
    check("large delay: buffers fill to the delay and stay within the join limit",
          LARGEST_DELAY < bench.max_occupancy <= JOIN_LIMIT and bench.max_stored <= bench.max_occupancy,
          f"{bench.max_occupancy}, {bench.max_stored} stored")
    check("large delay: CSTAT[0] falls at the strobe of group frame 1",
          bench.fall(0) == bench.strobe_cycle(FRAME_WORDS), f"{bench.fall(0)}, {bench.strobe_cycle(FRAME_WORDS)}")
    check("large delay: the member at 470 never joins and is flagged skew",
          not bench.joins[7] and model.members[7].flags == SKEW, f"flags {model.members[7].flags}")
    check("large delay: no other flag set", not any(m.flags for m in model.members[:7]))
    bench.check_streams("large delay", range(7))
    bench.check_invariants("large delay")


def full_delay_start():
    # The phases and a skew of one word put the eight frame start words on
    # core cycles 1 to 4.
    phases = [(0, 1), (0, 4444), (0, 8888), (0, 13000), (1, 1), (1, 3000), (1, 8000), (1, 14284)]
    bench = Bench([Source(skew=skew, phase=phase) for skew, phase in phases], seed=14)
    model = bench.model
    commit({n: (LARGEST_DELAY, 64) for n in range(8)})(bench)
    bench.run(2 * 7100)
    spread = max(bench.first_starts) - min(bench.first_starts)
    check("start at 447: the eight frame start words arrive 3 cycles apart at most",
          spread == 3, str(bench.first_starts))
    check("start at 447: group index 0 is strobed 16 cycles after the first frame start word",
          bench.strobes[0] == (bench.first_start + START_WAIT, 0), f"{bench.strobes[0]}, {bench.first_start}")
    check("start at 447: every member joins at group frame 0", bench.joins == [[0]] * 8, str(bench.joins))
    occupancies = [occupancy for joins in bench.join_occupancy for occupancy in joins]
    check("start at 447: each joins with occupancy 448 to 464, its lead being at most 17",
          all(LARGEST_DELAY < occupancy <= JOIN_LIMIT for occupancy in occupancies), str(occupancies))
    check("start at 447: every member sends its first word at strobe 447 and then index - 447",
          all(bench.sent[n] and (bench.sent[n][0][0], LARGEST_DELAY) in bench.strobes
              and bench.aligned_from(n, LARGEST_DELAY) for n in range(8)))
    check("start at 447: no flag set", not any(m.flags for m in model.members), str([m.flags for m in model.members]))
    bench.check_streams("start at 447", range(8))
    bench.check_invariants("start at 447")


def fixed_skews():
    skews = [0, 37, 150, 300, 5, 420, 220, 90]
    bench = Bench([Source(skew=s) for s in skews], seed=2)
    bench.run(3 * 7100)
    model = bench.model
    check("fixed skews: all eight members active", all(m.active for m in model.members))
    check("fixed skews: held once for the later members, at most 464 words deep",
          bench.holds and bench.hold_occupancy <= JOIN_LIMIT, str(bench.hold_occupancy))
    check("fixed skews: every member sends the strobed word from group frame 2",
          all(bench.aligned_from(n, 2 * FRAME_WORDS) for n in range(8)))
    leads = [bench.lead(n) for n in range(8)]
    check("fixed skews: each lead is the member's skew ahead of the latest",
          all(abs(lead - (max(skews) - skew)) <= 2 for lead, skew in zip(leads, skews)), str(leads))
    check("fixed skews: no flag set", not any(m.flags for m in model.members))
    bench.check_streams("fixed skews", range(8))
    bench.check_invariants("fixed skews")


def member_stops():
    stop = 10 * 7100
    sources = [Source(skew=20), Source(skew=10, stops=[(stop, 10 ** 9)]), Source(skew=0)]
    bench = Bench(sources, seed=3)
    bench.run(3 * 7100, events={2 * 7100: commit({n: (384, 64) for n in range(3)})})
    bench.run(stop - bench.cycle)
    model = bench.model
    check("member stops: delays ramped to 384", [m.delay for m in model.members[:3]] == [384] * 3,
          str([m.delay for m in model.members[:3]]))
    stopped = model.members[1]
    bench.run(400, stop_when=lambda b: not stopped.active)
    removed_after = bench.cycle - stop
    bench.run(3000)
    check("member stops: removed by the fill rule before the timeout",
          not stopped.active and stopped.flags == SLOW and removed_after < TIMEOUT_CYCLES,
          f"flags {stopped.flags}, {removed_after} cycles")
    check("member stops: the others stay active without flags",
          all(model.members[n].active and not model.members[n].flags for n in (0, 2)))
    check("member stops: no buffer passed 496", bench.deepest() <= FILL_LIMIT, str(bench.deepest()))
    check("member stops: strobes resumed", bench.strobes[-1][0] > stop + 2000)
    bench.check_streams("member stops", range(3))
    bench.check_invariants("member stops")


def several_stop():
    # Members 2 to 4 share skew and phase, so their leads reach zero at the same strobe.
    stop = 2 * 7100
    sources = [Source(), Source(skew=2)] + [Source(skew=1, phase=7777, stops=[(stop, 10 ** 9)]) for _ in range(3)]
    bench = Bench(sources, seed=12)
    commit({n: (400, 64) for n in range(5)})(bench)
    bench.run(stop + 3000)
    model = bench.model
    removals = [bench.leaves[n] for n in (2, 3, 4)]
    check("several stop: the three stopped members leave in the same cycle, flagged slow",
          all(r == removals[0] and len(r) == 1 for r in removals)
          and all(model.members[n].flags == SLOW for n in (2, 3, 4)),
          f"{removals}, flags {[model.members[n].flags for n in (2, 3, 4)]}")
    quiet = removals[0][0] - bench.last_word[2] if removals[0] else None
    check("several stop: removed before the timeout", quiet is not None and quiet < TIMEOUT_CYCLES, str(quiet))
    check("several stop: the others stay active without flags",
          all(model.members[n].active and not model.members[n].flags for n in (0, 1)))
    check("several stop: the deepest buffer reaches 496 only within the removal cycle (495 after its strobe)",
          bench.deepest() == FILL_LIMIT - 1, str(bench.deepest()))
    check("several stop: the others send the strobed word after the removal",
          all(bench.aligned_from(n, model.next_index - 1500) for n in (0, 1)))
    bench.check_streams("several stop", range(5))
    bench.check_invariants("several stop")


def timeout_and_lock_loss():
    stop, unlock = 2 * 7100 + 1000, 2 * 7100 + 3000
    sources = [Source(), Source(skew=4, stops=[(stop, 10 ** 9)]),
               Source(skew=8, lock_at=(0, unlock + 50), unlock_at=(unlock,))]
    bench = Bench(sources, seed=10)
    bench.run(5 * 7100)
    model = bench.model
    quiet = bench.leaves[1][0] - bench.last_word[1] if bench.leaves[1] else None
    check("timeout: a stopped member at delay 0 leaves 256 cycles after its last word",
          quiet == TIMEOUT_CYCLES and model.members[1].flags == TIMEOUT, f"{quiet} cycles")
    check("lock loss: the member stops sending and leaves in the cycle its lock drops",
          bench.leaves[2][:1] == [unlock] and not [c for c, _, _ in bench.sent[2] if unlock <= c < unlock + 50],
          str(bench.leaves[2]))
    check("lock loss: it rejoins at a later group frame start",
          len(bench.joins[2]) == 2 and bench.joins[2][1] % FRAME_WORDS == 0 and model.members[2].active
          and not model.members[2].flags, str(bench.joins[2]))
    first = bench.joins[0][0]
    check("lock loss: member 0 sends at every strobe throughout", bench.aligned_from(0, first + FRAME_WORDS))
    bench.check_streams("timeout and lock loss", range(3))
    bench.check_invariants("timeout and lock loss")


def late_joiner():
    sources = [Source(skew=0), Source(skew=5), Source(skew=10), Source(skew=250, lock_at=(15000,))]
    bench = Bench(sources, seed=4)
    bench.run(5 * 7100)
    model = bench.model
    late = model.members[3]
    check("late joiner: joined at a group frame start after its lock",
          late.active and bench.joins[3] and bench.joins[3][0] % FRAME_WORDS == 0
          and bench.joins[3][0] >= 2 * FRAME_WORDS, str(bench.joins[3]))
    hold_cycles = len([c for c in bench.holds if c > 15000])
    check("late joiner: the group frame start was held for it", hold_cycles > 300, str(hold_cycles))
    check("late joiner: occupancy during the hold at most 464",
          bench.hold_occupancy <= JOIN_LIMIT, str(bench.hold_occupancy))
    check("late joiner: all members send the strobed word after the join",
          all(bench.aligned_from(n, bench.joins[3][0] + 2 * FRAME_WORDS) for n in range(4)))
    check("late joiner: no flag set", not any(m.flags for m in model.members))
    bench.check_streams("late joiner", range(4))
    bench.check_invariants("late joiner")


def late_beyond_limit():
    unlock, relock = 8 * 7100, 8 * 7100 + 100
    sources = [Source(), Source(), Source(skew=1500, lock_at=(5000, relock), unlock_at=(unlock,))]
    bench = Bench(sources, seed=5)
    late = bench.model.members[2]

    def holds_in(start, end):
        return len([c for c in bench.holds if start <= c < end])

    bench.run(2 * 7100 + 3000)
    check("late beyond limit: hold ended at 464 and flagged late",
          late.flags == LATE and not late.active and holds_in(5000, bench.cycle) > 200
          and bench.release_occupancy[-1][1] == JOIN_LIMIT,
          f"flags {late.flags}, {bench.release_occupancy}")

    mark = bench.cycle
    bench.model.clear_flags(2, ALL_FLAGS & ~LATE)
    bench.run(4 * 7100 - mark)
    check("late beyond limit: a candidate still flagged late does not hold again, whatever else is cleared",
          holds_in(mark, bench.cycle) == 0 and late.flags == LATE)

    mark = bench.cycle
    bench.model.clear_flags(2, LATE)
    check("late beyond limit: clearing late clears only that bit", late.flags == 0)
    bench.run(6 * 7100 - mark)
    check("late beyond limit: clearing late gives back the hold",
          holds_in(mark, bench.cycle) > 200 and late.flags == LATE)

    mark = bench.cycle
    bench.run(10 * 7100 - mark)
    check("late beyond limit: losing lock gives back the hold with the flag still set",
          holds_in(relock, bench.cycle) > 200 and holds_in(mark, unlock) == 0 and late.flags == LATE)
    check("late beyond limit: never joined", not bench.joins[2])
    bench.check_streams("late beyond limit", range(2))
    bench.check_invariants("late beyond limit")


def too_early():
    sources = [Source(), Source(skew=3), Source(skew=-1000, lock_at=(10000,))]
    bench = Bench(sources, seed=6)
    bench.run(4 * 7100)
    early = bench.model.members[2]
    check("too early: flagged skew and never joined", early.flags == SKEW and not bench.joins[2],
          f"flags {early.flags}")
    check("too early: no hold for it", not [c for c in bench.holds if c > 10000])
    check("too early: the others run aligned",
          all(bench.aligned_from(n, FRAME_WORDS) for n in range(2)) and bench.model.members[0].active)
    bench.check_streams("too early", range(2))
    bench.check_invariants("too early")


def commit_far_apart():
    bench = Bench([Source(), Source(skew=2)], seed=7)
    bench.run(2 * 7100, events={7100 + 3000: commit({0: (8, 64), 1: (300, 64)})})
    bench.run(12 * 7100, stop_when=lambda b: b.model.members[1].delay == 300)
    model = bench.model
    check("commit far apart: ramped to 8 and 300", [m.delay for m in model.members[:2]] == [8, 300])
    for number in range(2):
        bench.delays[number].clear()

    def commit_at(position, delays):
        bench.run(2 * 7100, stop_when=lambda b: b.model.next_index % FRAME_WORDS == position)
        strobe_frame = model.next_index // FRAME_WORDS
        tag = model.commit_frame()
        mark = bench.cycle
        commit(delays)(bench)
        bench.run(3 * 7100)
        applied = [bench.delays[n][0][0] // FRAME_WORDS if bench.delays[n] else None for n in range(2)]
        for number in range(2):
            bench.delays[number].clear()
        falls = bench.fall(mark) == bench.strobe_cycle(tag * FRAME_WORDS)
        return strobe_frame, tag, applied, falls

    strobe_frame, tag, applied, falls = commit_at(100, {0: (40, 64), 1: (260, 64)})
    check("commit far apart: at position 100 both apply at the next group frame",
          tag == strobe_frame + 1 and applied == [tag] * 2, f"commit in frame {strobe_frame}, applied {applied}")
    check("commit far apart: delays in force 40 and 260", [m.delay for m in model.members[:2]] == [40, 260])
    check("commit far apart: CSTAT[0] falls at the strobe of the tagged group frame start", falls)

    strobe_frame, tag, applied, falls = commit_at(4, {0: (0, 64), 1: (300, 64)})
    check("commit far apart: at position 4, before any member sent the frame start, both apply at the next frame",
          tag == strobe_frame + 1 and applied == [tag] * 2 and falls,
          f"commit in frame {strobe_frame}, applied {applied}")

    strobe_frame, tag, applied, falls = commit_at(0, {0: (8, 64), 1: (290, 64)})
    check("commit far apart: before the frame's first word is strobed, both apply at the next frame",
          tag == strobe_frame + 1 and applied == [tag] * 2 and falls,
          f"commit before frame {strobe_frame}, applied {applied}")

    strobe_frame, tag, applied, falls = commit_at(ARM_POSITION - 1, {0: (16, 64), 1: (280, 64)})
    check("commit far apart: 13 strobes ahead of the next frame start, both apply at that frame",
          tag == strobe_frame + 1 and applied == [tag] * 2 and falls,
          f"commit in frame {strobe_frame}, applied {applied}")

    strobe_frame, tag, applied, falls = commit_at(ARM_POSITION, {0: (24, 64), 1: (270, 64)})
    check("commit far apart: 12 strobes ahead of the next frame start, both apply at the frame after",
          tag == strobe_frame + 2 and applied == [tag] * 2 and falls,
          f"commit in frame {strobe_frame}, applied {applied}")
    check("commit far apart: no commit left waiting", not any(m.commit for m in model.members[:2])
          and not model.cstat() & 1)
    bench.check_streams("commit far apart", range(2))
    bench.check_invariants("commit far apart")


def commit_waiting():
    lock = 7 * 7100
    bench = Bench([Source(), Source(skew=1), Source(lock_at=(lock,))], seed=13)
    model = bench.model
    commit({1: (300, 64)})(bench)
    bench.run(3 * 7100, stop_when=lambda b: model.next_index == 2 * FRAME_WORDS + 1000)
    check("commit waiting: member 1 joined at delay 300, taken while it was idle",
          bench.joins[1] == [0] and model.members[1].delay == 300)

    first = bench.cycle
    commit({0: (10, 64), 1: (250, 64), 2: (100, 64)})(bench)
    check("commit waiting: the member not yet locked takes 100 at once, CSTAT[0] rises",
          model.members[2].delay == 100 and model.cstat() & 1 and [m.delay for m in model.members[:2]] == [0, 300])
    check("commit waiting: CSTAT[2:1] is the group frame of the next strobe, the commit is tagged the next",
          model.cstat() >> 1 == 2 and model.commit_frame() == 3, str(model.cstat()))

    bench.run(7100, stop_when=lambda b: model.next_index == 2 * FRAME_WORDS + ARM_POSITION)
    held_before = [m.commit for m in model.members[:2]]
    bench.run(10, stop_when=lambda b: model.next_index == 2 * FRAME_WORDS + ARM_POSITION + 1)
    check("commit waiting: the targets reach the active delay units with the strobe of position 4340",
          held_before == [None, None] and [m.commit for m in model.members[:2]] == [(10, 64, 3), (250, 64, 3)],
          f"{held_before}, {[m.commit for m in model.members[:2]]}")

    bench.run(2 * 7100, stop_when=lambda b: model.next_index == 3 * FRAME_WORDS + 100)
    check("commit waiting: member 0 applied at frame 3, member 1 at delay 300 not yet",
          [m.delay for m in model.members[:2]] == [10, 300])
    check("commit waiting: CSTAT[0] falls at the strobe of group frame 3, before member 1 applies",
          bench.fall(first) == bench.strobe_cycle(3 * FRAME_WORDS) and not model.cstat() & 1,
          f"fell at cycle {bench.fall(first)}, strobe at {bench.strobe_cycle(3 * FRAME_WORDS)}")

    second = bench.cycle
    commit({0: (20, 64), 1: (280, 64), 2: (50, 64)})(bench)
    check("commit waiting: the next commit reaches the idle member at once and is tagged frame 4",
          model.members[2].delay == 50 and model.cstat() & 1 and model.commit_frame() == 4)
    bench.run(3 * 7100)
    check("commit waiting: member 0 took the first at frame 3 and the second at frame 4",
          bench.delays[0] == [(3 * FRAME_WORDS, 10), (4 * FRAME_WORDS, 20)], str(bench.delays[0]))
    check("commit waiting: member 1 still took the first at frame 3, then the second at frame 4",
          bench.delays[1] == [(3 * FRAME_WORDS, 250), (4 * FRAME_WORDS, 280)], str(bench.delays[1]))
    check("commit waiting: CSTAT[0] falls again at the strobe of group frame 4",
          bench.fall(second) == bench.strobe_cycle(4 * FRAME_WORDS), str(bench.fall(second)))

    bench.run(lock + 3 * 7100 - bench.cycle)
    check("commit waiting: member 2 joins later at delay 50 and sends index - 50",
          bench.joins[2] and bench.aligned_from(2, bench.joins[2][0] + FRAME_WORDS) and model.members[2].delay == 50,
          str(bench.joins[2]))
    check("commit waiting: CSTAT[0] stays low after the last commit's frame",
          not any(bench.waiting[bench.fall(second):]))
    check("commit waiting: no flag set", not any(m.flags for m in model.members))
    bench.check_streams("commit waiting", range(3))
    bench.check_invariants("commit waiting")


def commit_replaced():
    bench = Bench([Source(), Source(skew=1)], seed=15)
    model = bench.model
    bench.run(3 * 7100, stop_when=lambda b: model.next_index == 2 * FRAME_WORDS + 1000)
    first = bench.cycle
    commit({0: (100, 64), 1: (40, 64), 2: (70, 64)})(bench)
    bench.run(2000, stop_when=lambda b: model.next_index == 2 * FRAME_WORDS + 2000)
    high = all(bench.waiting[first:])
    commit({0: (30, 64), 1: (60, 64), 2: (90, 64)})(bench)
    check("commit replaced: a commit while CSTAT[0] is high keeps the tag, the idle member takes each at once",
          high and model.cstat() & 1 and model.commit_frame() == 3 and model.members[2].delay == 90)
    bench.run(2 * 7100, stop_when=lambda b: model.next_index == 3 * FRAME_WORDS + 500)
    check("commit replaced: only the second is applied, at group frame 3",
          bench.delays[:2] == [[(3 * FRAME_WORDS, 30)], [(3 * FRAME_WORDS, 60)]], str(bench.delays[:2]))
    check("commit replaced: CSTAT[0] falls at the strobe of group frame 3",
          bench.fall(first) == bench.strobe_cycle(3 * FRAME_WORDS), str(bench.fall(first)))

    # A replacement after the targets reached the delay units
    for number in range(2):
        bench.delays[number].clear()
    bench.run(2 * 7100, stop_when=lambda b: model.next_index == 4 * FRAME_WORDS + 1000)
    second = bench.cycle
    commit({0: (0, 64), 1: (0, 64), 2: (10, 64)})(bench)
    bench.run(7100, stop_when=lambda b: model.next_index == 4 * FRAME_WORDS + ARM_POSITION + 5)
    delivered = [m.commit for m in model.members[:2]]
    commit({0: (50, 64), 1: (20, 64), 2: (20, 64)})(bench)
    check("commit replaced: past position 4340 the replacement takes back the targets handed out",
          delivered == [(0, 64, 5), (0, 64, 5)] and [m.commit for m in model.members[:2]] == [None, None],
          str(delivered))
    check("commit replaced: the replacement is 7 strobes ahead, so it is tagged group frame 6",
          model.commit_frame() == 6 and model.cstat() & 1 and model.members[2].delay == 20)
    bench.run(3 * 7100, stop_when=lambda b: model.next_index == 6 * FRAME_WORDS + 500)
    check("commit replaced: nothing changes at frame 5, the replacement is applied at frame 6",
          bench.delays[:2] == [[(6 * FRAME_WORDS, 50)], [(6 * FRAME_WORDS, 20)]], str(bench.delays[:2]))
    check("commit replaced: CSTAT[0] stays high through frame 5 and falls at the strobe of group frame 6",
          bench.fall(second) == bench.strobe_cycle(6 * FRAME_WORDS), str(bench.fall(second)))
    check("commit replaced: no flag set", not any(m.flags for m in model.members))
    bench.check_streams("commit replaced", range(2))
    bench.check_invariants("commit replaced")


def steps_up_and_down():
    bench = Bench([Source(), Source(skew=1), Source(skew=2)], seed=8)
    bench.run(2 * 7100 + 2000)
    model = bench.model
    start = bench.cycle
    commit({0: (64, 64), 1: (100, 30), 2: (0, 1)})(bench)
    bench.run(5 * 7100)
    check("steps: delays 64 and 100 reached", [m.delay for m in model.members[:3]] == [64, 100, 0])
    check("steps: member 1 ramps 30, 60, 90, 100 at successive frame starts",
          [d for _, d in bench.delays[1]] == [30, 60, 90, 100]
          and all(i % FRAME_WORDS == 0 for i, _ in bench.delays[1]), str(bench.delays[1]))

    def gaps(number, since):
        strobe_cycles = {c for c, _ in bench.strobes if c >= since}
        sent = {c for c, _, _ in bench.sent[number] if c >= since}
        held = len(strobe_cycles - sent)
        extra = len([c for c, _, strobe in bench.sent[number] if c >= since and not strobe])
        return held, extra

    check("steps: an increase holds exactly the step in strobes",
          gaps(0, start) == (64, 0) and gaps(1, start) == (100, 0), f"{gaps(0, start)}, {gaps(1, start)}")

    mark = bench.cycle
    commit({0: (0, 64), 1: (0, 64)})(bench)
    bench.run(3 * 7100)
    check("steps: delays back to 0", [m.delay for m in model.members[:3]] == [0, 0, 0])
    check("steps: a decrease sends the step as extra words without a strobe",
          gaps(0, mark) == (0, 64) and gaps(1, mark) == (0, 100), f"{gaps(0, mark)}, {gaps(1, mark)}")
    check("steps: members aligned again", all(bench.aligned_from(n, model.next_index - 2000) for n in range(3)))
    bench.check_streams("steps", range(3))
    bench.check_invariants("steps")


def delay_limited():
    unlock = 9 * 7100
    bench = Bench([Source(), Source(skew=300, unlock_at=(unlock,))], seed=9)
    bench.run(2 * 7100 + 2000)
    model = bench.model
    lead = bench.lead(0)
    commit({0: (200, 64), 1: (200, 64)})(bench)
    bench.run(unlock - bench.cycle)
    early, late = model.members[:2]
    check("delay limited: the early member stops at 128 with the flag set",
          early.delay == 128 and early.flags == DELAY_LIMITED, f"lead {lead}, delay {early.delay}")
    check("delay limited: steps to 64 and 128 only", [d for _, d in bench.delays[0]] == [64, 128],
          str(bench.delays[0]))
    check("delay limited: the late member reaches 200 without a flag", late.delay == 200 and not late.flags)
    check("delay limited: both stay active", early.active and late.active)

    bench.run(3 * 7100)
    retry = min(index - 128 for cycle, index in bench.strobes if cycle >= unlock and index % FRAME_WORDS == 128)
    check("delay limited: once its lead drains, the refused step is taken at the next output frame start",
          bench.delays[0][2:] == [(retry, 192), (retry + FRAME_WORDS, 200)], f"{bench.delays[0]}, retry at {retry}")
    bench.check_streams("delay limited", range(1))
    bench.check_invariants("delay limited")


def join_after_held_start():
    # Member 3 locks while the group is held for member 2, so the members
    # already active are themselves far ahead of the strobe.
    sources = [Source(), Source(), Source(skew=1500, lock_at=(5000,)), Source(lock_at=(13000,))]
    bench = Bench(sources, seed=5)
    commit({3: (400, 64)})(bench)
    bench.run(3 * 7100)
    model = bench.model
    check("join after a held start: member 3 at delay 400 ends the hold at occupancy 464 and joins",
          bench.joins[3] == [2 * FRAME_WORDS] and bench.join_occupancy[3] == [JOIN_LIMIT]
          and bench.release_occupancy[-1][1] == JOIN_LIMIT,
          f"{bench.joins}, {bench.join_occupancy[3]}, {bench.release_occupancy}")
    check("join after a held start: member 2 flagged late, member 3 without a flag",
          model.members[2].flags == LATE and not model.members[3].flags)
    check("join after a held start: no buffer passed 464", bench.deepest() <= JOIN_LIMIT, str(bench.deepest()))
    bench.check_streams("join after a held start", (0, 1, 3))
    bench.check_invariants("join after a held start")


def join_after_long_hold():
    # Member 3 runs 150 words ahead of members 0 and 1 and is tagged with the
    # group frame start held for member 2. Counted against the slowest member
    # it would fit until the hold ends at 464 and then join 614 words deep.
    sources = [Source(), Source(), Source(skew=1500, lock_at=(5000,)), Source(skew=-150, lock_at=(13000,))]
    bench = Bench(sources, seed=5)
    bench.run(3 * 7100, stop_when=lambda b: b.joins[3])
    model = bench.model
    held = len([c for c in bench.holds if c > 13000])
    check("join after a long hold: the group frame start is held for member 2 over 400 cycles",
          held > 400 and model.members[2].flags == LATE, f"{held} cycles, flags {model.members[2].flags}")
    check("join after a long hold: the hold ends when member 3's own occupancy reaches 464",
          bench.joins[3] == [2 * FRAME_WORDS] and bench.join_occupancy[3] == [JOIN_LIMIT]
          and bench.release_occupancy[-1][1] == JOIN_LIMIT,
          f"{bench.joins[3]}, {bench.join_occupancy[3]}, {bench.release_occupancy}")
    check("join after a long hold: the members already active were still short of 464",
          max(bench.lead(n) for n in (0, 1)) < JOIN_LIMIT - 100, str([bench.lead(n) for n in (0, 1)]))
    bench.run(2 * 7100)
    check("join after a long hold: no buffer passed 464", bench.deepest() <= JOIN_LIMIT, str(bench.deepest()))
    check("join after a long hold: members 0, 1 and 3 send the strobed word from group frame 3",
          all(bench.aligned_from(n, 3 * FRAME_WORDS) for n in (0, 1, 3)) and not model.members[3].flags)
    bench.check_streams("join after a long hold", (0, 1, 3))
    bench.check_invariants("join after a long hold")


def join_after_group_empties():
    # Member 2, barred after a hold, becomes the only candidate in mid-frame,
    # about 1,700 words past the group frame start that comes due.
    unlock = 2 * 7100 + 5000
    sources = [Source(unlock_at=(unlock,)), Source(unlock_at=(unlock,)), Source(skew=1500, lock_at=(5000,))]
    bench = Bench(sources, seed=5)
    bench.run(unlock + 10)
    model = bench.model
    alone = model.members[2]
    check("join after the group empties: member 2 is flagged skew, not joined, with no strobe issued",
          alone.flags == LATE | SKEW and not bench.joins[2] and bench.strobes[-1][0] < unlock,
          f"flags {alone.flags}, lead {model.lead(alone)}")
    bench.run(2 * 7100)
    check("join after the group empties: it joins alone 16 cycles after its next frame start word",
          bench.joins[2] == [3 * FRAME_WORDS] and bench.strobe_cycle(3 * FRAME_WORDS) == alone.tagged_at + START_WAIT,
          f"{bench.joins[2]}, {bench.strobe_cycle(3 * FRAME_WORDS)}, {alone.tagged_at}")
    check("join after the group empties: no buffer passed 464", bench.deepest() <= JOIN_LIMIT, str(bench.deepest()))
    check("join after the group empties: it runs on alone", alone.active and bench.aligned_from(2, 4 * FRAME_WORDS))
    bench.check_streams("join after the group empties", range(3))
    bench.check_invariants("join after the group empties")


def hold_with_group_empty():
    sources = [Source(), Source(), Source(skew=1500, lock_at=(5000,)), Source(lock_at=(13000,))]
    bench = Bench(sources, seed=5)
    model = bench.model
    bench.run(3 * 7100, stop_when=lambda b: b.holds and b.holds[-1] > 13000)
    start = bench.cycle
    for number in (0, 1):
        bench.sources[number].unlock_at.add(start + 150)
    bench.run(3 * 7100, stop_when=lambda b: b.joins[3])
    held = len([c for c in bench.holds if c >= start])
    fresh = model.members[3]
    check("hold with the group empty: the hold goes on after members 0 and 1 leave",
          bench.leaves[0] == [start + 150] and held > 150 + 300, f"leaves {bench.leaves[0]}, {held} cycles held")
    check("hold with the group empty: it ends when member 3, about to join, holds 464 words",
          bench.joins[3] == [2 * FRAME_WORDS] and bench.release_occupancy[-1] == (bench.cycle - 1, JOIN_LIMIT)
          and model.members[2].flags == LATE and not fresh.flags,
          f"joins {bench.joins[3]}, release {bench.release_occupancy}, flags {model.members[2].flags}")
    bench.run(2 * 7100)
    check("hold with the group empty: member 3 runs on alone", fresh.active and bench.aligned_from(3, 3 * FRAME_WORDS))
    bench.check_streams("hold with the group empty", (3,))
    bench.check_invariants("hold with the group empty")


def increase_at_held_start():
    # The hold for member 2 ends at the join limit in the frame the commit is tagged to.
    sources = [Source(), Source(), Source(skew=1500, lock_at=(5000,))]
    bench = Bench(sources, seed=5)
    model = bench.model
    bench.run(2 * 7100, stop_when=lambda b: b.model.next_index == FRAME_WORDS + 3000)
    commit({0: (64, 64), 1: (64, 64)})(bench)
    bench.run(2 * 7100)
    check("increase at a held start: member 2 flagged late, the hold ended at the limit",
          model.members[2].flags == LATE and bench.release_occupancy
          and bench.release_occupancy[-1][1] == JOIN_LIMIT, str(bench.release_occupancy))
    check("increase at a held start: the step of 64 is refused at the releasing strobe and taken a frame later",
          bench.delays[:2] == [[(3 * FRAME_WORDS, 64)]] * 2
          and [m.flags for m in model.members[:2]] == [DELAY_LIMITED] * 2,
          f"{bench.delays[:2]}, flags {[m.flags for m in model.members[:2]]}")
    check("increase at a held start: no buffer passed 464", bench.deepest() <= JOIN_LIMIT, str(bench.deepest()))
    bench.check_streams("increase at a held start", range(2))
    bench.check_invariants("increase at a held start")


for section in (zero_skew, large_delay_start, full_delay_start, fixed_skews, member_stops, several_stop,
                timeout_and_lock_loss, late_joiner, late_beyond_limit, too_early, commit_far_apart, commit_waiting,
                commit_replaced, steps_up_and_down, delay_limited, hold_with_group_empty, join_after_held_start,
                join_after_long_hold, join_after_group_empties, increase_at_held_start):
    run(section.__name__, section)

passed = sum(results)
failed = len(results) - passed
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed or not results else 0)

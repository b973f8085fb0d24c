from dataclasses import dataclass, field

# LIMITS

FRAME_WORDS = 4352
HALF_FRAME = FRAME_WORDS // 2
FRAME_NUMBERS = 4
BUFFER_WORDS = 512
FILL_LIMIT = 496
JOIN_LIMIT = 464
TIMEOUT_CYCLES = 256
START_WAIT = 16
COMMIT_AHEAD = 12             # a commit needs more strobes than this before its frame
MAX_DELAY = 511               # DPEND field, 0 to 447 in use
MAX_STEP = 64
MEMBERS = 8

# FLAGS register bits
LATE = 1 << 0
SKEW = 1 << 1
SLOW = 1 << 2
DELAY_LIMITED = 1 << 3
TIMEOUT = 1 << 4
FLAG_BITS = LATE | SKEW | SLOW | DELAY_LIMITED | TIMEOUT
BARRING = LATE | SKEW         # flags that take away the right to hold the strobe

# Timing is counted in strobes and in cycles without a strobe. The fixed
# pipeline latency from ing_count to the strobe and from the strobe to the
# transmit port is left out.


@dataclass
class Member:
    locked: bool = False
    active: bool = False
    written: int = 0              # next write index, group numbering
    tag: int | None = None        # index given to the last frame start as a candidate
    tagged_at: int = 0            # cycle of that frame start word
    idle: int = 0
    flags: int = 0
    barring: int = 0              # late and skew raised since the last lock loss, not cleared
    delay: int = 0                # delay in force
    target: int = 0
    step: int = 1
    pending_delay: int = 0
    pending_step: int = 1
    commit: tuple | None = None   # (target, step, group frame) at the delay unit, not yet applied
    read: int = 0                 # next index to send
    hold: int = 0                 # strobes still to hold the read index
    extra: int = 0                # words still to send in cycles without a strobe
    stepped_at: int | None = None
    buffer: list = field(default_factory=lambda: [None] * BUFFER_WORDS)


@dataclass
class Cycle:
    strobe: bool
    index: int | None             # group word index strobed
    position: int | None          # position in its group frame
    frame: int | None             # group frame number mod 4
    holding: bool                 # group frame start held for a late candidate
    sends: list                   # per member: group word index sent, or None


class GroupPace:
    def __init__(self, members=MEMBERS):
        self.members = [Member() for _ in range(members)]
        self.next_index = 0
        self.cycle = 0
        self.waiting = None       # (group frame, [(target, step)] per member) until that frame starts

    # HOST ACCESS

    def set_pending(self, member, delay, step):
        if not 0 <= delay <= MAX_DELAY or not 1 <= step <= MAX_STEP:
            raise ValueError("delay 0 to 511 and step 1 to 64 words")
        self.members[member].pending_delay = delay
        self.members[member].pending_step = step

    def commit(self):
        # A commit while CSTAT[0] is high replaces the one waiting. Its group
        # frame has not started, so no delay unit has applied it and the copies
        # already handed out are taken back.
        if self.waiting:
            for member in self.members:
                member.commit = None

        values = [(member.pending_delay, member.pending_step) for member in self.members]
        self.waiting = (self.commit_frame(), values)
        for member in self.members:
            if not member.active:
                self._settle(member)

    def commit_frame(self):
        return (self.next_strobe() + COMMIT_AHEAD) // FRAME_WORDS + 1

    def clear_flags(self, member, mask):
        self.members[member].flags &= ~(mask & FLAG_BITS)
        self.members[member].barring &= ~mask

    def cstat(self):
        frame = self.next_strobe() // FRAME_WORDS % FRAME_NUMBERS
        return int(self.waiting is not None) | frame << 1

    def dappl(self, member):
        member = self.members[member]
        return member.delay | member.target << 16

    # MEMBER STATE

    def lead(self, member):
        if member.active:
            return member.written - self.next_index
        if member.tag is None:
            return None
        return member.written - member.tag

    def occupancy(self, member):
        lead = self.lead(member)
        return None if lead is None else lead + member.delay

    def active(self):
        return [member for member in self.members if member.active]

    def candidates(self):
        return [member for member in self.members
                if member.locked and not member.active and member.tag is not None]

    def next_frame_start(self):
        return -(-self.next_index // FRAME_WORDS) * FRAME_WORDS

    def next_strobe(self):
        return self.next_index if self.active() else self.next_frame_start()

    def _flag(self, member, flag):
        member.flags |= flag
        member.barring |= flag & BARRING

    def _settle(self, member):
        # Out of the active set the latest commit is taken at once, since
        # nothing is sent until the member joins.
        if self.waiting:
            member.target, member.step = self.waiting[1][self.members.index(member)]
        elif member.commit:
            member.target, member.step, _ = member.commit
        member.commit = None
        member.delay = member.target

    def _leave(self, member, flag=0):
        member.active = False
        member.tag = None
        member.hold = member.extra = 0
        self._settle(member)
        if flag:
            self._flag(member, flag)

    # ONE CORE CYCLE

    def step(self, inputs):
        """inputs: per member (ing_count, frame start, lock level)."""
        for member, (count, frame_start, locked) in zip(self.members, inputs):
            self._arrive(member, count, frame_start, locked)

        self._remove()
        if not self.active():
            self.next_index = self.next_frame_start()

        joiners, holding = self._decide()
        strobe = joiners is not None
        index = self.next_index if strobe else None
        if strobe:
            self._pass_commit(index)
        for member in joiners or ():
            member.active = True
            member.read = index
            member.hold = member.delay
            member.extra = 0
            member.stepped_at = None

        sends = [self._send(member, strobe) for member in self.members]
        self.cycle += 1
        if strobe:
            self.next_index += 1
            return Cycle(True, index, index % FRAME_WORDS, index // FRAME_WORDS % FRAME_NUMBERS, False, sends)
        return Cycle(False, None, None, None, holding, sends)

    def _arrive(self, member, count, frame_start, locked):
        if not locked:
            if count:
                raise ValueError("ing_count without lock")
            member.locked = False
            member.tag = None
            member.barring = 0
            member.idle = 0
            return

        member.locked = True
        if not count:
            member.idle += 1
            return

        member.idle = 0
        if frame_start and not member.active:
            member.tag = self.next_frame_start()
            member.tagged_at = self.cycle
            member.written = member.tag
        member.buffer[member.written % BUFFER_WORDS] = (member.written, frame_start)
        member.written += 1

    # STROBE AND ACTIVE SET

    def _remove(self):
        # The RTL takes a member out one cycle after its lock drops, but its
        # delay unit stops sending in the cycle of the drop, so the ports see
        # the same as this.
        for member in self.active():
            if not member.locked:
                self._leave(member)
            elif member.idle >= TIMEOUT_CYCLES:
                self._leave(member, TIMEOUT)

        active = self.active()
        if any(self.occupancy(member) >= FILL_LIMIT for member in active):
            for member in active:
                if self.lead(member) == 0:
                    self._leave(member, SLOW)

    def _decide(self):
        """Returns (joiners or None when there is no strobe, group frame start held)."""
        active = self.active()
        if any(self.lead(member) < 1 for member in active):
            return None, False
        if self.next_index % FRAME_WORDS:
            return [], False

        candidates = self.candidates()
        tagged = [member for member in candidates if member.tag == self.next_index]
        if not active:
            if not tagged or self.cycle < min(member.tagged_at for member in tagged) + START_WAIT:
                return None, False

        joiners = [member for member in tagged if self.occupancy(member) <= JOIN_LIMIT]
        holders = [member for member in candidates
                   if member not in joiners and self.lead(member) > HALF_FRAME and not member.barring]
        if holders:
            if not any(self.occupancy(member) >= JOIN_LIMIT for member in active + joiners):
                return None, True
            for member in holders:
                self._flag(member, LATE)

        for member in candidates:
            if member not in joiners and self.lead(member) <= HALF_FRAME:
                self._flag(member, SKEW)
        if not active and not joiners:
            return None, False
        return joiners, False

    def _pass_commit(self, index):
        if not self.waiting:
            return
        frame, values = self.waiting

        # Targets reach the delay units with the strobe of position 4340
        if index == frame * FRAME_WORDS - COMMIT_AHEAD:
            for member, (target, step) in zip(self.members, values):
                if member.active:
                    if member.commit:
                        raise RuntimeError("a commit reached a delay unit before the last one was applied")
                    member.commit = (target, step, frame)
        if index == frame * FRAME_WORDS:
            self.waiting = None

    # READ SIDE

    def _send(self, member, strobe):
        if not member.active:
            return None
        if not strobe:
            if not member.extra:
                return None
            member.extra -= 1
            if self._frame_start(member):
                raise RuntimeError("extra words reached an output frame start")
            return self._emit(member)

        if member.hold:
            member.hold -= 1
            return None
        if self._frame_start(member) and member.stepped_at != member.read:
            member.stepped_at = member.read
            self._step_delay(member)
            if member.hold:
                member.hold -= 1
                return None
        return self._emit(member)

    def _frame_start(self, member):
        entry = member.buffer[member.read % BUFFER_WORDS]
        return entry is not None and entry[0] == member.read and entry[1]

    def _emit(self, member):
        index = member.read
        member.read += 1
        return index

    def _step_delay(self, member):
        if member.commit and member.commit[2] == member.read // FRAME_WORDS:
            member.target, member.step, _ = member.commit
            member.commit = None

        change = max(-member.step, min(member.step, member.target - member.delay))
        if change > 0:
            if self.lead(member) + member.delay + change > JOIN_LIMIT:
                self._flag(member, DELAY_LIMITED)
                return
            member.hold = change
        elif change < 0:
            member.extra = -change
        member.delay += change

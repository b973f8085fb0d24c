from dataclasses import dataclass, field

# LIMITS

FRAME_WORDS = 4352
HALF_FRAME = FRAME_WORDS // 2
FRAME_NUMBERS = 4
BUFFER_WORDS = 512
FILL_LIMIT = 496
JOIN_LIMIT = 464
TIMEOUT_CYCLES = 256
MAX_DELAY = 511
MAX_STEP = 64
MEMBERS = 8

# FLAGS register bits
LATE = 1 << 0
SKEW = 1 << 1
SLOW = 1 << 2
DELAY_LIMITED = 1 << 3
TIMEOUT = 1 << 4
BARRING = LATE | SKEW  # flags that take away the right to hold the strobe

# Timing is counted in strobes and in cycles without a strobe. The fixed
# pipeline latency from ing_count to the strobe and from the strobe to the
# transmit port is left out.


@dataclass
class Member:
    locked: bool = False
    active: bool = False
    written: int = 0              # next write index, group numbering
    tag: int | None = None        # index given to the last frame start as a candidate
    idle: int = 0
    flags: int = 0
    barred: bool = False
    delay: int = 0                # delay in force
    target: int = 0
    step: int = 1
    pending_delay: int = 0
    pending_step: int = 1
    commit: tuple | None = None   # (target, step, frame number) waiting for its frame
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
        self.started = -1         # highest index any member has started to send

    # HOST ACCESS

    def set_pending(self, member, delay, step):
        if not 0 <= delay <= MAX_DELAY or not 1 <= step <= MAX_STEP:
            raise ValueError("delay 0 to 511 and step 1 to 64 words")
        self.members[member].pending_delay = delay
        self.members[member].pending_step = step

    def commit(self):
        frame = self.commit_frame() % FRAME_NUMBERS
        for member in self.members:
            member.commit = (member.pending_delay, member.pending_step, frame)

    def commit_frame(self):
        frame = self.next_index // FRAME_WORDS
        return frame + 1 if self.started >= frame * FRAME_WORDS else frame

    def clear_flags(self, member):
        self.members[member].flags = 0
        self.members[member].barred = False

    # MEMBER STATE

    def lead(self, member):
        if member.active:
            return member.written - self.next_index
        if member.tag is None:
            return None
        return member.written - member.tag

    def occupancy(self, member):
        return self.lead(member) + member.delay

    def active(self):
        return [member for member in self.members if member.active]

    def candidates(self):
        return [member for member in self.members
                if member.locked and not member.active and member.tag is not None]

    def next_frame_start(self):
        return -(-self.next_index // FRAME_WORDS) * FRAME_WORDS

    def _flag(self, member, flag):
        member.flags |= flag
        if flag & BARRING:
            member.barred = True

    def _leave(self, member, flag=0):
        member.active = False
        member.tag = None
        member.hold = member.extra = 0
        if flag:
            self._flag(member, flag)

    # ONE CORE CYCLE

    def step(self, inputs):
        """inputs: per member (ing_count, frame start, lock level)."""
        for member, (count, frame_start, locked) in zip(self.members, inputs):
            self._receive(member, count, frame_start, locked)

        for member in self.active():
            if member.idle >= TIMEOUT_CYCLES:
                self._leave(member, TIMEOUT)

        if any(self.occupancy(member) >= FILL_LIMIT for member in self.active()):
            for member in self.active():
                if self.lead(member) == 0:
                    self._leave(member, SLOW)

        if not self.active():
            self.next_index = self.next_frame_start()

        joiners, holding = self._decide()
        strobe = joiners is not None
        index = self.next_index if strobe else None
        for member in joiners or ():
            member.active = True
            member.read = index
            member.hold = member.delay
            member.extra = 0
            member.stepped_at = None

        sends = [self._send(member, strobe) for member in self.members]
        if strobe:
            self.next_index += 1
            return Cycle(True, index, index % FRAME_WORDS, index // FRAME_WORDS % FRAME_NUMBERS, False, sends)
        return Cycle(False, None, None, None, holding, sends)

    def _receive(self, member, count, frame_start, locked):
        if not locked:
            if count:
                raise ValueError("ing_count without lock")
            if member.active:
                self._leave(member)
            member.locked = False
            member.tag = None
            member.barred = False
            member.idle = 0
            return

        member.locked = True
        if not count:
            member.idle += 1
            return

        member.idle = 0
        if frame_start and not member.active:
            member.tag = self.next_frame_start()
            member.written = member.tag
        member.buffer[member.written % BUFFER_WORDS] = (member.written, frame_start)
        member.written += 1

    # STROBE AND ACTIVE SET

    def _decide(self):
        """Returns (joiners or None when there is no strobe, group frame start held)."""
        active = self.active()
        if any(self.lead(member) < 1 for member in active):
            return None, False
        if self.next_index % FRAME_WORDS:
            return [], False

        candidates = self.candidates()
        if not active and not any(member.tag == self.next_index for member in candidates):
            return None, False

        joiners = [member for member in candidates
                   if member.tag == self.next_index and self.occupancy(member) <= JOIN_LIMIT]
        holders = [member for member in candidates
                   if self.lead(member) > HALF_FRAME and not member.barred]
        if holders:
            if not any(self.occupancy(member) >= JOIN_LIMIT for member in active or joiners):
                return None, True
            for member in holders:
                self._flag(member, LATE)

        for member in candidates:
            if member not in joiners and self.lead(member) <= HALF_FRAME:
                self._flag(member, SKEW)
        return joiners, False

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
            # A frame start held by an increase counts as started, so that a
            # commit arriving during the hold is not tagged to this frame.
            member.stepped_at = member.read
            self.started = max(self.started, member.read)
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
        self.started = max(self.started, index)
        return index

    def _step_delay(self, member):
        frame = member.read // FRAME_WORDS % FRAME_NUMBERS
        if member.commit and member.commit[2] == frame:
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

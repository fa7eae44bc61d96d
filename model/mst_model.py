# Monoceros-MST reference model

from collections import deque

CORE_PERIOD_PS = 1000
CORE_OFFSET_PS = 500
RING_PERIOD_PS = 10000
INPUT_DELAY_PS = 100

VIDEO_BUFFER_BYTES = 2048
SECONDARY_BUFFER_WORDS = 64
SECONDARY_PREFETCH_WORDS = 4
DIVIDER_EDGES = 17
FILL_TARGET = 1024
RESUME_AVAIL = 16
XY_MAX = (1 << 18) - 1
CORE_UP_CYCLES = 40
ACC_MASK = (1 << 18) - 1
COUNTER_MAX = 0xFFFF
ID_VALUE = 0x4D53

TYPE_VIDEO = 1
TYPE_SECONDARY = 2
TYPE_SYNC = 3

STATUS_DONE = 0
STATUS_RETRY = 1
STATUS_ERROR = 2

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1


def replicate(symbol):
    return symbol | symbol << 9 | symbol << 18 | symbol << 27


def lanes(value):
    return (value & 0xFF) | (value & 0xFF00) << 1 | (value & 0xFF0000) << 2 | (value & 0xFF000000) << 3


SLOT_HEADER = replicate(0x1BC)
SLOT_ACT_HEADER = replicate(0x11C)
SLOT_STUFFING = replicate(0x17C)
SLOT_SS = replicate(0x15C)
SLOT_SE = replicate(0x1FD)
SLOT_UNOWNED = 0


def core_edge_time(edge):
    return CORE_OFFSET_PS + CORE_PERIOD_PS * edge


def ring_word(kind, hop, code, address, data):
    return (kind & 3) << 30 | (hop & 15) << 26 | (code & 3) << 24 | (address & 0xFF) << 16 | (data & 0xFFFF)


def request_word(write, address, data=0, hop=0):
    return ring_word(1, hop, 1 if write else 0, address, data)


def decode_ring_word(word):
    return {
        "kind": word >> 30 & 3,
        "hop": word >> 26 & 15,
        "code": word >> 24 & 3,
        "address": word >> 16 & 0xFF,
        "data": word & 0xFFFF,
    }


class _Stream:
    __slots__ = (
        "index", "depth",
        "residual", "residual_count", "occupancy", "secondary_occupancy", "drop_count", "partial",
        "video_words", "secondary_words", "credits", "secondary_credits",
        "entries", "offset", "prefetch_words",
        "acc", "xy", "alloc", "underflow_count", "held", "open", "left", "payload_index",
        "fill", "mvid", "mvid_set", "bpp", "xy_next", "xy_pending", "xy_due", "last_event", "pending", "divider_done", "divider_result",
        "epoch", "flush_start",
    )

    def __init__(self, index, depth):
        self.index = index
        self.depth = depth

        # ingress and reassembly
        self.residual = 0
        self.residual_count = 0
        self.occupancy = 0
        self.secondary_occupancy = 0
        self.drop_count = 0
        self.partial = []
        self.video_words = deque()
        self.secondary_words = deque()
        self.credits = depth
        self.secondary_credits = SECONDARY_PREFETCH_WORDS

        # prefetch and slot state
        self.entries = deque()
        self.offset = 0
        self.prefetch_words = deque()
        self.acc = 0
        self.xy = 0
        self.alloc = 0
        self.underflow_count = 0
        self.held = False
        self.open = False
        self.left = 0
        self.payload_index = 0

        # clock recovery
        self.fill = 0
        self.mvid = 0
        self.mvid_set = False
        self.bpp = 0
        self.xy_next = 0
        self.xy_pending = 0
        self.xy_due = -1
        self.last_event = None
        self.pending = None
        self.divider_done = -1
        self.divider_result = 0

        self.epoch = 0
        self.flush_start = -1000

    def flush(self):
        # Drop everything in flight by moving to a new epoch, because refill
        # reads and write-bus words already scheduled must not land.
        self.epoch += 1
        self.residual = 0
        self.residual_count = 0
        self.occupancy = 0
        self.secondary_occupancy = 0
        self.partial = []
        self.video_words.clear()
        self.secondary_words.clear()
        self.credits = self.depth
        self.secondary_credits = SECONDARY_PREFETCH_WORDS
        self.entries.clear()
        self.offset = 0
        self.prefetch_words.clear()
        self.held = False
        self.open = False
        self.left = 0
        self.payload_index = 0
        self.fill = 0


class RingScript:
    """Ring master that sends one access at a time and repeats retried ones."""

    def __init__(self, accesses, start=0, hop=0, gap=0):
        self.queue = deque()
        for access in accesses:
            if len(access) == 3:
                operation, address, data = access
                earliest = 0
            else:
                operation, address, data, earliest = access
            self.queue.append((operation, address, data, earliest))
        self.start = start
        self.hop = hop
        self.gap = gap
        self.waiting = None
        self.seen = 0
        self.ready_at = start
        self.log = []
        self.retries = 0

    def word_for(self, ring_cycle, responses):
        # collect new responses
        while self.seen < len(responses):
            cycle, word = responses[self.seen]
            self.seen += 1
            if self.waiting is None or word >> 30 != 2:
                continue
            operation, address, data, earliest, sent = self.waiting
            if (word >> 16) & 0xFF != address:
                continue
            status = (word >> 24) & 3
            if status == STATUS_RETRY:
                self.retries += 1
                self.queue.appendleft((operation, address, data, earliest))
            else:
                self.log.append({
                    "operation": operation, "address": address, "data": data, "sent": sent,
                    "response": cycle, "status": status, "value": word & 0xFFFF, "word": word,
                })
            self.waiting = None
            self.ready_at = ring_cycle + self.gap

        # send the next access
        if self.waiting is None and self.queue and ring_cycle >= self.ready_at:
            operation, address, data, earliest = self.queue[0]
            if ring_cycle >= earliest:
                self.queue.popleft()
                self.waiting = (operation, address, data, earliest, ring_cycle)
                code = {"r": 0, "w": 1}.get(operation, operation)
                return 1, ring_word(1, self.hop, code, address, data)
        return 0, 0

    def done(self):
        return self.waiting is None and not self.queue


class MstModel:
    def __init__(self, prefetch_depth=8, underflow_hysteresis=False, clear_keeps_event=False):
        if not 4 <= prefetch_depth <= 12:
            raise ValueError("PREFETCH_DEPTH must be 4 to 12")
        self.prefetch_depth = prefetch_depth
        self.underflow_hysteresis = underflow_hysteresis
        self.clear_keeps_event = clear_keeps_event

    # core state

    def _core_clear(self):
        depth = self.prefetch_depth
        self.streams = [_Stream(k, depth) for k in range(4)]

        # ingress
        self.fifo = deque()
        self.ready = 0
        self.p1 = None
        self.p1_second = False
        self.context_type = 0
        self.context_stream = 0
        self.context_admitted = False
        self.context_open = False
        self.timestamp = 0
        self.malformed_count = 0

        # allocator
        self.slot = 0
        self.active = [0] * 64
        self.pending_table = [0] * 64
        self.armed = 0
        self.act_sent = 0
        self.refused_count = 0
        self.mtp_start = 0

        # framer
        self.advance = 0
        self.stage_decision = None
        self.stage_read = None
        self.stage_symbol = None
        self.queue = deque()

        # register bus and core side of the ring node
        self.bus_state = 0
        self.bus_access = None
        self.bus_result = None
        self.ack = 0
        self.core_up = 0
        self.core_up_count = 0

        self.schedule = [[] for _ in range(8)]

    def _ring_clear(self):
        self.ring_in_valid = 0
        self.ring_in_word = 0
        self.ring_out_valid = 0
        self.ring_out_word = 0
        self.ring_request = 0
        self.ring_response = None
        self.ring_up = 0

    # stimulus

    def run(self, stimulus, ring_master=None):
        cycles = int(stimulus["cycles"])
        self.ring_phase = int(stimulus.get("ring_phase_ps", 3300))
        if self.ring_phase % CORE_PERIOD_PS == CORE_OFFSET_PS:
            raise ValueError("ring edges must not coincide with core edges")

        self.beats = [tuple(beat) for beat in stimulus.get("beats", [])]
        self.timestamps = {int(c): int(v) & MASK32 for c, v in stimulus.get("timestamps", [])}
        self.lane_changes = sorted((int(c), int(level)) for c, level in stimulus.get("lane_ready", []))
        self.ring_words = {}
        if ring_master is None:
            for cycle, word in stimulus.get("ring_words", []):
                self.ring_words[int(cycle)] = int(word) & MASK32
        self.ring_master = ring_master

        # reset pins, both low from time 0
        self.core_pin_events = []
        self.ring_pin_events = []
        for cycle, domain, level in sorted(stimulus.get("resets", []), key=lambda item: item[0]):
            time = core_edge_time(int(cycle)) + INPUT_DELAY_PS
            if int(domain) == 0:
                self.core_pin_events.append((int(cycle), int(level)))
            else:
                self.ring_pin_events.append((time, int(level)))
        self.core_pin = 0
        self.core_pin_index = 0
        self.ring_pin = 0
        self.ring_pin_index = 0

        # synchronizers, never reset
        self.core_sync = [0, 0]
        self.core_reset_q = 0
        self.ring_sync = [0, 0]
        self.ring_reset_q = 0
        self.request_sync = [0, 0]
        self.ring_up_sync = [0, 0]
        self.ack_sync = [0, 0]
        self.core_up_sync = [0, 0]

        self.result_status = 0
        self.result_data = 0
        self.ring_held = (0, 0, 0)
        self._core_clear()
        self._ring_clear()
        self.core_cleared = True
        self.ring_cleared = True

        # results
        self.accept = [None] * len(self.beats)
        self.lane = []
        self.ring_out = []
        self.ring_in = []
        self.underflows = []
        self.drops = []
        self.malformed = []
        self.accesses = []
        self.swaps = []

        self.beat_index = 0
        self.beat_after = 0
        self.lane_level = 0
        self.lane_change_index = 0
        self.ring_edge = 0
        self.ring_next = self.ring_phase
        self.ring_presented = (0, 0)

        end_time = core_edge_time(cycles)
        for cycle in range(cycles):
            limit = core_edge_time(cycle + 1)
            if limit > end_time:
                limit = end_time
            while self.ring_next < limit:
                self._ring_step()
            self._core_step(cycle)

        return self._results(cycles)

    def _results(self, cycles):
        registers = {}
        for address in self._register_addresses():
            registers[address] = self._register_read(address)
        streams = []
        for st in self.streams:
            streams.append({
                "occupancy": st.occupancy,
                "secondary_occupancy": st.secondary_occupancy,
                "fill": st.fill,
                "mvid": st.mvid,
                "xy": st.xy,
                "xy_next": st.xy_next,
                "acc": st.acc,
                "alloc": st.alloc,
                "avail": 4 * len(st.entries) - st.offset,
                "words": len(st.prefetch_words),
                "credits": st.credits,
                "secondary_credits": st.secondary_credits,
                "underflow_count": st.underflow_count,
                "drop_count": st.drop_count,
            })
        return {
            "accept": self.accept,
            "lane": self.lane,
            "ring_out": self.ring_out,
            "ring_in": self.ring_in,
            "underflows": self.underflows,
            "drops": self.drops,
            "malformed": self.malformed,
            "accesses": self.accesses,
            "swaps": self.swaps,
            "registers": registers,
            "streams": streams,
            "cycles": cycles,
        }

    # ring clock

    def _ring_step(self):
        time = self.ring_next
        edge = self.ring_edge

        # sample the ring reset pin
        events = self.ring_pin_events
        while self.ring_pin_index < len(events) and events[self.ring_pin_index][0] < time:
            self.ring_pin = events[self.ring_pin_index][1]
            self.ring_pin_index += 1

        in_reset = self.ring_reset_q == 0
        ack_seen = self.ack_sync[1]
        core_up_seen = self.core_up_sync[1]

        if in_reset:
            if not self.ring_cleared:
                self._ring_clear()
                self.ring_cleared = True
        else:
            self.ring_cleared = False
            self._ring_node(ack_seen, core_up_seen)
            self.ring_in_valid, self.ring_in_word = self.ring_presented
            self.ring_up = 1

        # synchronizers sample at this edge
        self.ack_sync = [self.ack, self.ack_sync[0]]
        self.core_up_sync = [self.core_up, self.core_up_sync[0]]
        self.ring_reset_q = self.ring_sync[1]
        self.ring_sync = [self.ring_pin, self.ring_sync[0]]

        # ring_out in this ring cycle
        if self.ring_out_valid and self.ring_reset_q:
            self.ring_out.append((edge, self.ring_out_word))

        # inputs for this ring cycle
        if self.ring_master is not None:
            valid, word = self.ring_master.word_for(edge, self.ring_out)
            valid = 1 if valid else 0
            word = int(word) & MASK32 if valid else 0
        else:
            word = self.ring_words.get(edge)
            valid = 0 if word is None else 1
            word = word or 0
        if valid:
            self.ring_in.append((edge, word))
        self.ring_presented = (valid, word)

        self.ring_edge = edge + 1
        self.ring_next = time + RING_PERIOD_PS

    def _ring_node(self, ack_seen, core_up_seen):
        request = self.ring_request
        response = self.ring_response
        free = not request and response is None and not ack_seen

        # held access: withdraw or capture the result
        new_request = request
        new_response = response
        if request:
            operation, address, data = self.ring_held
            if not core_up_seen:
                new_request = 0
                new_response = ring_word(2, 0, STATUS_RETRY, address, data)
            elif ack_seen:
                new_request = 0
                new_response = ring_word(2, 0, self.result_status, address, self.result_data)

        # word registered in this cycle
        valid = self.ring_in_valid
        word = self.ring_in_word
        out_valid = valid
        out_word = word
        if not valid or word >> 30 == 0:
            if response is not None:
                out_valid = 1
                out_word = response
                new_response = None
        else:
            kind = word >> 30
            if kind == 2:
                hop = (word >> 26) & 15
                if hop < 15:
                    hop += 1
                out_word = (word & ~(15 << 26)) | hop << 26
            elif kind == 1:
                hop = (word >> 26) & 15
                if hop:
                    out_word = (word & ~(15 << 26)) | (hop - 1) << 26
                elif free and core_up_seen:
                    new_request = 1
                    self.ring_held = ((word >> 24) & 3, (word >> 16) & 0xFF, word & 0xFFFF)
                    out_valid = 0
                    out_word = 0
                else:
                    out_word = (2 << 30) | (STATUS_RETRY << 24) | (word & 0xFFFFFF)

        self.ring_request = new_request
        self.ring_response = new_response
        self.ring_out_valid = out_valid
        self.ring_out_word = out_word if out_valid else 0

    # core clock

    def _core_step(self, cycle):
        in_reset = self.core_reset_q == 0
        level = self._lane_ready(cycle)

        if in_reset:
            if not self.core_cleared:
                self._core_clear()
                self.core_cleared = True
            self._present_beat(cycle, 0)

            # the result crosses qualified by the acknowledge, so it is
            # cleared only once the request has been seen low
            if not self.request_sync[1]:
                self.result_status = 0
                self.result_data = 0
        else:
            self.core_cleared = False
            self._core_cycle(cycle, level)

        # synchronizers sample at the edge
        self.request_sync = [self.ring_request, self.request_sync[0]]
        self.ring_up_sync = [self.ring_up, self.ring_up_sync[0]]
        events = self.core_pin_events
        while self.core_pin_index < len(events) and events[self.core_pin_index][0] <= cycle:
            self.core_pin = events[self.core_pin_index][1]
            self.core_pin_index += 1
        self.core_reset_q = self.core_sync[1]
        self.core_sync = [self.core_pin, self.core_sync[0]]

        # registered outputs for the next cycle
        out_of_reset = self.core_reset_q == 1
        self.ready = 1 if out_of_reset and len(self.fifo) <= 1 else 0
        self.advance = level if not in_reset else 0

    def _lane_ready(self, cycle):
        changes = self.lane_changes
        while self.lane_change_index < len(changes) and changes[self.lane_change_index][0] <= cycle:
            self.lane_level = changes[self.lane_change_index][1]
            self.lane_change_index += 1
        return self.lane_level

    def _present_beat(self, cycle, ready):
        index = self.beat_index
        if index >= len(self.beats):
            return None
        beat = self.beats[index]
        if cycle < beat[0] or cycle < self.beat_after:
            return None
        if not ready:
            return None
        self.accept[index] = cycle
        self.beat_index = index + 1
        self.beat_after = cycle + 1
        return beat

    def _core_cycle(self, cycle, level):
        streams = self.streams
        edge = cycle + 1

        # X.Y computed from the MTP's first cycle b lands at edge b + 3
        for st in streams:
            if st.xy_due == cycle:
                st.xy_next = st.xy_pending

        # register access of this edge, read before any update
        access_write = None
        if self.bus_state == 1:
            access_write = self._bus_access(cycle)

        # timestamp register
        timestamp_now = self.timestamp
        if cycle in self.timestamps:
            self.timestamp = self.timestamps[cycle]

        # accept a beat into the input FIFO
        beat = self._present_beat(cycle, self.ready)

        # stage P1
        p1_free = True
        p1 = self.p1
        if p1 is not None:
            p1_free = self._stage_p1(p1, cycle)

        # stage P0
        if p1_free:
            if self.fifo:
                self.p1 = self._stage_p0(self.fifo.popleft(), cycle, timestamp_now)
            else:
                self.p1 = None
        if beat is not None:
            self.fifo.append(beat)

        # refill reads
        schedule = self.schedule
        for st in streams:
            if cycle - st.flush_start < 8:
                continue
            if st.credits and st.video_words and st.video_words[0][0] <= cycle:
                word = st.video_words.popleft()[1]
                st.credits -= 1
                schedule[(cycle + 2) & 7].append((0, st, 0, st.epoch))
                schedule[(cycle + 4) & 7].append((2, st, word, st.epoch))
            if st.secondary_credits and st.secondary_words and st.secondary_words[0][0] <= cycle:
                word = st.secondary_words.popleft()[1]
                st.secondary_credits -= 1
                schedule[(cycle + 2) & 7].append((1, st, 0, st.epoch))
                schedule[(cycle + 4) & 7].append((3, st, word, st.epoch))

        # clock recovery samples in the first cycle of an MTP
        if self.mtp_start:
            for st in streams:
                xy = (st.mvid * st.bpp >> 2) + 4 * (st.fill - FILL_TARGET)
                st.xy_pending = 0 if xy < 0 else (XY_MAX if xy > XY_MAX else xy)
                st.xy_due = cycle + 3
        self.mtp_start = 0

        # release held streams once four entries wait, whether or not they own the slot
        for st in streams:
            if st.held and 4 * len(st.entries) - st.offset >= RESUME_AVAIL:
                st.held = False

        # lane pop, decision and pipeline
        queue = self.queue
        if queue and level:
            self.lane.append((cycle, queue.popleft()))
        if self.advance:
            self._advance(cycle)

        # divider
        for st in streams:
            if st.divider_done == edge:
                if st.mvid_set:
                    st.mvid += (st.divider_result - st.mvid) >> 2
                else:
                    st.mvid = st.divider_result
                    st.mvid_set = True
            if st.pending is not None and edge > st.divider_done:
                delta_count, delta_time = st.pending
                st.pending = None
                st.divider_result = min(delta_count * 32768 // delta_time, 0xFFFF)
                st.divider_done = edge + DIVIDER_EDGES

        # scheduled updates at this edge
        bucket = schedule[edge & 7]
        if bucket:
            for code, st, value, epoch in bucket:
                if code == 5:
                    self._sync_event(st, value)
                    continue
                if epoch != st.epoch:
                    continue
                if code == 0:
                    st.occupancy -= 16
                elif code == 1:
                    st.secondary_occupancy -= 1
                elif code == 2:
                    st.entries.append(value)
                elif code == 3:
                    st.prefetch_words.append(value)
                else:
                    st.fill += value
            bucket.clear()

        # register write of this edge
        if access_write is not None:
            access_write()

        # core side of the ring node
        self._bus_step()

        # flush clears the stream at the edge after the swap
        for st in streams:
            if st.flush_start == cycle:
                st.flush()
                if self.context_stream == st.index and self.context_type != TYPE_SYNC:
                    self.context_admitted = False

    # ingress

    def _stage_p0(self, beat, cycle, timestamp_now):
        earliest, sop, eop, empty, data = beat
        last_bytes = 16 - empty if eop else 16
        if last_bytes < 0:
            last_bytes = 0

        if sop:
            packet_type = data & 0xFF
            k = (data >> 8) & 3
            length = (data >> 16) & 0xFFFF
            self.context_type = packet_type
            self.context_stream = k
            self.context_open = not eop
            st = self.streams[k]
            if packet_type not in (1, 2, 3) or length == 0 or length > 252:
                self.context_admitted = False
                if self.malformed_count < COUNTER_MAX:
                    self.malformed_count += 1
                self.malformed.append(cycle)
                return None
            if packet_type == TYPE_SYNC:
                self.context_admitted = True
                return (TYPE_SYNC, st, (data >> 32) & MASK32, timestamp_now)
            owned = st.alloc > 0
            flushing = cycle - st.flush_start < 8
            if packet_type == TYPE_VIDEO:
                admit = owned and not flushing and length <= VIDEO_BUFFER_BYTES - st.occupancy
            else:
                words = (4 + length + 7) >> 3
                admit = owned and not flushing and words <= SECONDARY_BUFFER_WORDS - st.secondary_occupancy
            self.context_admitted = admit
            if not admit:
                if st.drop_count < COUNTER_MAX:
                    st.drop_count += 1
                self.drops.append((cycle, k))
                return None
            if packet_type == TYPE_VIDEO:
                st.occupancy += length
                self.schedule[(cycle + 2) & 7].append((4, st, length, st.epoch))
                count = last_bytes - 4
                if count < 0:
                    count = 0
                payload = (data >> 32) & ((1 << (8 * count)) - 1)
                return (TYPE_VIDEO, st, payload, count, st.epoch)
            st.secondary_occupancy += words
            return (TYPE_SECONDARY, st, data, last_bytes, eop, st.epoch)

        # later beat of the current packet
        if not self.context_open:
            return None
        if eop:
            self.context_open = False
        if not self.context_admitted or self.context_type == TYPE_SYNC:
            return None
        st = self.streams[self.context_stream]
        if cycle - st.flush_start < 8:
            self.context_admitted = False
            return None
        if self.context_type == TYPE_VIDEO:
            payload = data & ((1 << (8 * last_bytes)) - 1)
            return (TYPE_VIDEO, st, payload, last_bytes, st.epoch)
        return (TYPE_SECONDARY, st, data, last_bytes, eop, st.epoch)

    def _stage_p1(self, p1, cycle):
        kind = p1[0]
        st = p1[1]
        if kind == TYPE_VIDEO:
            if p1[4] != st.epoch:
                return True
            count = st.residual_count + p1[3]
            combined = st.residual | p1[2] << (8 * st.residual_count)
            if count >= 16:
                st.video_words.append((cycle + 2, combined & MASK128))
                st.residual = combined >> 128
                st.residual_count = count - 16
            else:
                st.residual = combined
                st.residual_count = count
            return True

        if kind == TYPE_SECONDARY:
            data, count, eop, epoch = p1[2], p1[3], p1[4], p1[5]
            if not self.p1_second:
                if epoch == st.epoch:
                    st.partial.append(data & MASK64)
                if count > 8:
                    self.p1_second = True
                    return False
                if eop and epoch == st.epoch:
                    self._commit_secondary(st, cycle + 2)
                return True
            self.p1_second = False
            if epoch == st.epoch:
                st.partial.append((data >> 64) & MASK64)
                if eop:
                    self._commit_secondary(st, cycle + 2)
            return True

        # clock sync: registered at the next edge and compared one edge later
        self.schedule[(cycle + 2) & 7].append((5, st, (p1[2], p1[3]), 0))
        return True

    def _commit_secondary(self, st, visible):
        for word in st.partial:
            st.secondary_words.append((visible, word))
        st.partial = []

    def _sync_event(self, st, event):
        count, time = event
        last = st.last_event
        st.last_event = event
        if last is None:
            return
        delta_count = (count - last[0]) & MASK32
        delta_time = (time - last[1]) & MASK32
        if delta_time:
            st.pending = (delta_count, delta_time)

    # slot decision and output pipeline

    def _advance(self, cycle):
        slot = self.slot
        record = None
        if slot == 0:
            if self.armed and self.act_sent < 4:
                self.act_sent += 1
                record = (SLOT_ACT_HEADER, None, 0, 0, 0)
            else:
                record = (SLOT_HEADER, None, 0, 0, 0)
        else:
            owner = self.active[slot]
            if not owner & 8:
                record = (SLOT_UNOWNED, None, 0, 0, 0)
            else:
                st = self.streams[owner & 3]
                total = st.acc + st.xy
                limit = st.alloc << 12
                if total >= limit:
                    st.acc = (total - limit) & ACC_MASK
                    entries = st.entries
                    if entries and not st.held:
                        offset = st.offset
                        value = (entries[0] >> (32 * offset)) & MASK32
                        offset += 1
                        last = 0
                        if offset == 4:
                            entries.popleft()
                            offset = 0
                            last = 1
                        st.offset = offset
                        self.schedule[(cycle + 2) & 7].append((4, st, -4, st.epoch))
                        record = (lanes(value), st, last, 0, st.epoch)
                    elif entries:
                        record = (SLOT_STUFFING, None, 0, 0, 0)
                    else:
                        if st.underflow_count < COUNTER_MAX:
                            st.underflow_count += 1
                        self.underflows.append((cycle, st.index))
                        st.held = self.underflow_hysteresis
                        record = (SLOT_STUFFING, None, 0, 0, 0)
                else:
                    st.acc = total & ACC_MASK
                    record = self._secondary_slot(st)

        # pipeline shift, returns registered at the FIFO-read edge
        moving = self.stage_decision
        if moving is not None and moving[1] is not None:
            st = moving[1]
            if moving[4] == st.epoch:
                if moving[2]:
                    st.credits += 1
                if moving[3]:
                    st.secondary_credits += 1
        if self.stage_symbol is not None:
            if len(self.queue) >= 2:
                raise AssertionError("output queue overflow at cycle %d" % cycle)
            self.queue.append(self.stage_symbol)
        read = self.stage_read
        self.stage_symbol = read[0] if read is not None else None
        self.stage_read = moving
        self.stage_decision = record

        # slot counter and MTP boundary
        if slot == 63:
            self.slot = 0
            self.mtp_start = 1
            if self.armed and self.act_sent == 4:
                self._swap(cycle)
            for st in self.streams:
                limit = st.alloc * 4096
                st.xy = st.xy_next if st.xy_next < limit else limit
        else:
            self.slot = slot + 1

    def _secondary_slot(self, st):
        words = st.prefetch_words
        if not st.open:
            if not words:
                return (SLOT_STUFFING, None, 0, 0, 0)
            head = words[0]
            st.left = (head >> 16) & 0xFF
            st.open = True
            st.payload_index = 0
            return (SLOT_SS, None, 0, 0, 0)
        if st.left:
            if not words:
                return (SLOT_STUFFING, None, 0, 0, 0)
            index = st.payload_index
            high = (index + 1) & 1
            value = (words[0] >> (32 * high)) & MASK32
            take = st.left if st.left < 4 else 4
            if take < 4:
                value &= (1 << (8 * take)) - 1
            st.left -= take
            st.payload_index = index + 1
            release = 1 if high or not st.left else 0
            if release:
                words.popleft()
            return (lanes(value), st, 0, release, st.epoch)
        st.open = False
        return (SLOT_SE, None, 0, 0, 0)

    def _swap(self, cycle):
        self.active = list(self.pending_table)
        counts = [0, 0, 0, 0]
        for entry in self.active[1:]:
            if entry & 8:
                counts[entry & 3] += 1
        for st in self.streams:
            if st.alloc and not counts[st.index]:
                st.flush_start = cycle + 1
            st.alloc = counts[st.index]
            st.acc = 0
        self.armed = 0
        self.act_sent = 0
        self.swaps.append(cycle + 1)

    # register bus and core side of the ring node

    def _bus_step(self):
        state = self.bus_state
        request_seen = self.request_sync[1]
        if state == 0:
            if request_seen and self.ring_up_sync[1] and self.core_up:
                self.bus_access = self.ring_held
                self.bus_state = 1
        elif state == 1:
            self.bus_state = 2
        elif state == 2:
            self.result_status, self.result_data = self.bus_result
            self.ack = 1
            self.bus_state = 3
        elif state == 3:
            if not request_seen:
                self.ack = 0
                self.bus_state = 0
        if not self.core_up:
            if request_seen:
                self.core_up_count = 0
            else:
                self.core_up_count += 1
                if self.core_up_count >= CORE_UP_CYCLES:
                    self.core_up = 1

    def _bus_access(self, cycle):
        operation, address, data = self.bus_access
        write_action = None
        if operation == 0:
            value = self._register_read(address)
            if value is None:
                result = (STATUS_ERROR, data)
            else:
                result = (STATUS_DONE, value)
        elif operation == 1:
            status, write_action = self._register_write(address, data, cycle)
            result = (status, data)
        else:
            result = (STATUS_ERROR, data)
        self.bus_result = result
        self.accesses.append((cycle + 1, operation, address, data, result[0], result[1]))
        return write_action

    def _register_addresses(self):
        addresses = [0x00, 0x01, 0x02, 0x03, 0x04]
        addresses += list(range(0x10, 0x30))
        for k in range(4):
            addresses += [0x40 + 16 * k + offset for offset in range(8)]
        return addresses

    def _table_read(self, table, index):
        value = 0
        for m in range(4):
            value |= (table[4 * index + m] & 0xB) << (4 * m)
        return value

    def _register_read(self, address):
        if address == 0x00:
            return ID_VALUE
        if address == 0x01:
            return self.armed
        if address == 0x02:
            return 0
        if address == 0x03:
            return self.refused_count
        if address == 0x04:
            return self.malformed_count
        if 0x10 <= address <= 0x1F:
            return self._table_read(self.pending_table, address - 0x10)
        if 0x20 <= address <= 0x2F:
            return self._table_read(self.active, address - 0x20)
        if 0x40 <= address <= 0x7F and (address & 15) < 8:
            st = self.streams[(address - 0x40) >> 4]
            offset = address & 15
            if offset == 0:
                return st.bpp
            if offset == 1:
                return st.mvid
            if offset == 2:
                return (st.xy_next >> 12) & 0x3F
            if offset == 3:
                return st.xy_next & 0xFFF
            if offset == 4:
                return st.alloc
            if offset == 5:
                return st.underflow_count
            if offset == 6:
                return st.drop_count
            return st.fill & 0xFFF
        return None

    def _count_after_clear(self, events, event):
        # The write runs after the cycle's events, so a count at this edge is the last one listed
        return 1 if self.clear_keeps_event and events and events[-1] == event else 0

    def _register_write(self, address, data, cycle):
        if address in (0x00, 0x01) or 0x20 <= address <= 0x2F:
            return STATUS_ERROR, None
        if address == 0x02 or 0x10 <= address <= 0x1F:
            if self.armed:
                def refuse():
                    if self.refused_count < COUNTER_MAX:
                        self.refused_count += 1
                return STATUS_ERROR, refuse
            if address == 0x02:
                def arm():
                    self.armed = 1
                    self.act_sent = 0
                return STATUS_DONE, arm
            index = address - 0x10

            def write_pending():
                for m in range(4):
                    self.pending_table[4 * index + m] = (data >> (4 * m)) & 0xB
            return STATUS_DONE, write_pending
        if address == 0x03:
            return STATUS_DONE, lambda: setattr(self, "refused_count", 0)
        if address == 0x04:
            return STATUS_DONE, lambda: setattr(self, "malformed_count", self._count_after_clear(self.malformed, cycle))
        if 0x40 <= address <= 0x7F and (address & 15) < 8:
            st = self.streams[(address - 0x40) >> 4]
            offset = address & 15
            if offset == 0:
                return STATUS_DONE, lambda: setattr(st, "bpp", data & 0x3F)

            if offset == 1:
                def write_mvid():
                    st.mvid = data & 0xFFFF
                    st.mvid_set = True
                return STATUS_DONE, write_mvid
            if offset == 5:
                return STATUS_DONE, lambda: setattr(st, "underflow_count", self._count_after_clear(self.underflows, (cycle, st.index)))
            if offset == 6:
                return STATUS_DONE, lambda: setattr(st, "drop_count", self._count_after_clear(self.drops, (cycle, st.index)))
            return STATUS_ERROR, None
        return STATUS_ERROR, None

# Monoceros-MST model unit tests

import os
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.mst_model import (  # noqa: E402
    MstModel, RingScript, lanes, ring_word, request_word,
    SLOT_HEADER, SLOT_ACT_HEADER, SLOT_STUFFING, SLOT_SS, SLOT_SE, SLOT_UNOWNED,
    STATUS_DONE, STATUS_RETRY, STATUS_ERROR, RING_PERIOD_PS,
)


# stimulus helpers

def packet_beats(kind, stream, payload, earliest=0):
    length = len(payload)
    data = bytes([kind, stream, length & 0xFF, length >> 8]) + bytes(payload)
    count = (len(data) + 15) // 16
    beats = []
    for index in range(count):
        chunk = data[16 * index:16 * index + 16]
        last = index == count - 1
        empty = 16 - len(chunk) if last else 0
        value = int.from_bytes(chunk.ljust(16, b"\0"), "little")
        beats.append((earliest, int(index == 0), int(last), empty, value))
    return beats


def table_accesses(owner):
    accesses = []
    for register in range(16):
        value = 0
        for m in range(4):
            entry = 4 * register + m
            stream = owner(entry)
            if entry and stream is not None:
                value |= (8 | stream) << (4 * m)
        accesses.append(("w", 0x10 + register, value))
    return accesses


def stream_accesses(stream, bpp, mvid):
    return [("w", 0x40 + 16 * stream, bpp), ("w", 0x41 + 16 * stream, mvid)]


def stimulus(cycles, beats=(), lane_ready=((0, 1),), timestamps=(), resets=None, phase=3300, ring_words=()):
    if resets is None:
        resets = [(2, 0, 1), (2, 1, 1)]
    return {
        "cycles": cycles,
        "ring_phase_ps": phase,
        "beats": list(beats),
        "timestamps": list(timestamps),
        "lane_ready": list(lane_ready),
        "resets": list(resets),
        "ring_words": list(ring_words),
    }


def slot_of(cycle, swap_edge):
    return (cycle - swap_edge) % 64


def lane_map(result):
    return dict(result["lane"])


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def configure(owner, streams):
    accesses = table_accesses(owner)
    for stream, bpp, mvid in streams:
        accesses += stream_accesses(stream, bpp, mvid)
    accesses.append(("w", 0x02, 0))
    return accesses


# reset and ingress

def test_reset_release_and_ready():
    # core pin high from cycle 2, sampled at edge 3, units out of reset in cycle 5
    beats = packet_beats(3, 0, bytes(8))
    result = MstModel().run(stimulus(40, beats=beats, lane_ready=()))
    check(result["accept"] == [5], "first acceptance %s, expected [5]" % result["accept"])

    # later release moves acceptance with it
    result = MstModel().run(stimulus(40, beats=beats, lane_ready=(), resets=[(10, 0, 1), (2, 1, 1)]))
    check(result["accept"] == [13], "acceptance %s, expected [13]" % result["accept"])


def test_secondary_half_rate_ready():
    # secondary beats of an admitted packet are taken every other cycle after the FIFO fills
    model = MstModel()
    config = configure(lambda entry: 0, [])
    master = RingScript(config, start=2)
    start = 2500
    beats = packet_beats(2, 0, bytes(range(76)), earliest=start)
    result = model.run(stimulus(2600, beats=beats), master)
    check(result["swaps"] and result["swaps"][0] < start, "swap %s" % result["swaps"])
    offsets = [cycle - start for cycle in result["accept"]]
    check(offsets == [0, 1, 2, 4, 6], "accept offsets %s" % offsets)

    # the same packet dropped (no slot) streams at full rate
    result = MstModel().run(stimulus(2600, beats=beats))
    offsets = [cycle - start for cycle in result["accept"]]
    check(offsets == [0, 1, 2, 3, 4], "dropped accept offsets %s" % offsets)
    check(result["drops"] == [(start + 1, 0)], "drops %s" % result["drops"])


# lane timing and data

def video_setup(start, payloads, stream=0, bpp=63, mvid=65535, lane_ready=((0, 1),), cycles=None, depth=8):
    config = configure(lambda entry: stream, [(stream, bpp, mvid)])
    beats = []
    for payload in payloads:
        beats += packet_beats(1, stream, payload, earliest=start)
    master = RingScript(config, start=2)
    if cycles is None:
        cycles = start + 400
    result = MstModel(depth).run(stimulus(cycles, beats=beats, lane_ready=lane_ready), master)
    check(len(result["swaps"]) == 1 and result["swaps"][0] < start, "swap %s" % result["swaps"])
    return result


def video_slots(result, start):
    return [(cycle, data) for cycle, data in result["lane"] if cycle >= start and not data & (1 << 8)]


def test_single_packet_lane_cycle():
    # beat 0 at A, beat 1 at A+1, word on the bus at A+4, read in A+5, entry in A+9, lane at A+13
    start = 2500
    payload = bytes((7 * i + 3) & 0xFF for i in range(60))
    result = video_setup(start, [payload])
    swap = result["swaps"][0]
    check(result["accept"][:2] == [start, start + 1], "accept %s" % result["accept"])
    decision = start + 9
    if slot_of(decision, swap) == 0:
        decision += 1
    slots = video_slots(result, start)
    check(slots, "no video slot on the lane")
    check(slots[0][0] == decision + 4, "first video slot in cycle %d, expected %d" % (slots[0][0], decision + 4))

    # bytes in order, four per slot, residual of 60 mod 16 held back
    data = b"".join(bytes((d >> (9 * i)) & 0xFF for i in range(4)) for _, d in slots)
    check(len(data) == 48, "video bytes %d, expected 48" % len(data))
    check(data == payload[:48], "video bytes differ")

    # header in slot 0 and underflow stuffing elsewhere
    lane = lane_map(result)
    check(lane[decision + 4 - slot_of(decision, swap)] == SLOT_HEADER, "slot 0 is not a header")
    check(lane[decision + 3] in (SLOT_STUFFING, SLOT_HEADER), "slot before the data")


def test_realignment_across_packets():
    start = 2500
    payloads = [bytes(range(5)), bytes(range(100, 130)), bytes(range(200, 213)), bytes(range(40, 80))]
    result = video_setup(start, payloads)
    stream_bytes = b"".join(payloads)
    slots = video_slots(result, start)
    data = b"".join(bytes((d >> (9 * i)) & 0xFF for i in range(4)) for _, d in slots)
    whole = len(stream_bytes) // 16 * 16
    check(len(data) == whole, "video bytes %d, expected %d" % (len(data), whole))
    check(data == stream_bytes[:whole], "realigned bytes differ")
    check(result["streams"][0]["occupancy"] == len(stream_bytes) - whole,
          "occupancy %d" % result["streams"][0]["occupancy"])


def test_prefetch_depth_same_trace():
    start = 2500
    payloads = [bytes((i * 13) & 0xFF for i in range(252)) for _ in range(6)]
    pattern = [(c, 1 if (c % 7) < 5 else 0) for c in range(0, 5000)]
    traces = []
    for depth in (4, 8, 12):
        result = video_setup(start, payloads, bpp=24, mvid=40000, lane_ready=pattern, cycles=5000, depth=depth)
        traces.append(result["lane"])
    check(traces[0] == traces[1] == traces[2], "lane trace depends on PREFETCH_DEPTH")


def test_stall_keeps_slots():
    # lane_ready low for a stretch: every slot decided still reaches the lane, in order, none lost
    start = 2500
    payload = bytes((5 * i) & 0xFF for i in range(252))
    pattern = [(0, 1), (start + 20, 0), (start + 57, 1), (start + 60, 0), (start + 61, 1)]
    result = video_setup(start, [payload, payload], lane_ready=pattern, cycles=start + 600)
    slots = video_slots(result, start)
    data = b"".join(bytes((d >> (9 * i)) & 0xFF for i in range(4)) for _, d in slots)
    expected = (payload + payload)[:len(payload) * 2 // 16 * 16]
    check(data == expected, "bytes differ across the stall")
    for cycle, _ in result["lane"]:
        check(not (start + 20 <= cycle < start + 57) and cycle != start + 60, "transfer while not ready %d" % cycle)


def test_xy_spreading():
    # xy = 4 * 33280 - 4096 = 129024 (31.5 slots) over 63 owned slots, no data: due slots underflow
    config = configure(lambda entry: 1, [(1, 16, 33280)])
    master = RingScript(config, start=2)
    result = MstModel().run(stimulus(3000), master)
    swap = result["swaps"][0]
    streams = result["streams"]
    check(streams[1]["xy"] == 129024, "xy %d" % streams[1]["xy"])
    counts = {}
    for cycle, stream in result["underflows"]:
        check(stream == 1, "underflow on stream %d" % stream)
        mtp = (cycle - swap) // 64
        counts.setdefault(mtp, []).append(slot_of(cycle, swap))
    full = sorted(counts)[:-1]
    check(len(full) >= 10, "too few MTPs")
    for mtp in full:
        slots = counts[mtp]
        if mtp % 2 == 0:
            check(slots == list(range(2, 64, 2)), "MTP %d due slots %s" % (mtp, slots))
        else:
            check(slots == list(range(1, 64, 2)), "MTP %d due slots %s" % (mtp, slots))

    # every due slot counted
    check(result["registers"][0x55] == len(result["underflows"]), "UNDERFLOW_COUNT")


def test_xy_partial_allocation():
    # ten slots (1 to 10) at xy 2.5 slots: due at the 4th and 8th owned slot, then 2nd, 6th, 10th
    mvid = (10240 + 4096) // 4
    config = configure(lambda entry: 2 if 1 <= entry <= 10 else None, [(2, 16, mvid)])
    master = RingScript(config, start=2)
    result = MstModel().run(stimulus(3000), master)
    swap = result["swaps"][0]
    check(result["streams"][2]["xy"] == 10240, "xy %d" % result["streams"][2]["xy"])
    per_mtp = {}
    for cycle, stream in result["underflows"]:
        per_mtp.setdefault((cycle - swap) // 64, []).append(slot_of(cycle, swap))
    check(per_mtp[0] == [4, 8], "MTP 0 %s" % per_mtp[0])
    check(per_mtp[1] == [2, 6, 10], "MTP 1 %s" % per_mtp[1])
    check(per_mtp[2] == [4, 8], "MTP 2 %s" % per_mtp[2])

    # unowned slots are D0.0
    lane = lane_map(result)
    probe = swap + 64 * 3 + 20 + 4
    check(lane[probe] == SLOT_UNOWNED, "unowned slot %x" % lane[probe])


def hysteresis_run(hysteresis, depth=8, cycles=2900, flush_at=None):
    # stream 0 owns every slot and is due in each, 60 bytes at A and 16 more at A + 200
    start = 2500
    first = bytes((3 * i + 1) & 0xFF for i in range(60))
    second = bytes((5 * i + 7) & 0xFF for i in range(16))
    config = configure(lambda entry: 0, [(0, 63, 65535)])
    if flush_at is not None:
        config += [(operation, address, data, flush_at) for operation, address, data in table_accesses(lambda entry: None)]
        config.append(("w", 0x02, 0))
    beats = packet_beats(1, 0, first, earliest=start) + packet_beats(1, 0, second, earliest=start + 200)
    model = MstModel(depth, underflow_hysteresis=hysteresis)
    result = model.run(stimulus(cycles, beats=beats), RingScript(config, start=2))
    return model, result, (first + second)[:64]


def test_underflow_hysteresis():
    # without the switch three entries go out as they arrive
    _, base, expected = hysteresis_run(False)
    base_slots = video_slots(base, 2500)
    check(len(base_slots) == 16 and base_slots[0][0] == 2500 + 13, "base video slots %s" % base_slots[:1])
    release = base_slots[12][0]

    # with it the stream holds until the fourth entry, which the base sends in the same cycle
    model, result, _ = hysteresis_run(True)
    slots = video_slots(result, 2500)
    data = b"".join(bytes((d >> (9 * i)) & 0xFF for i in range(4)) for _, d in slots)
    check(data == expected, "video bytes differ")
    check(slots[0][0] == release, "first video slot in cycle %d, expected %d" % (slots[0][0], release))
    headers = [cycle for cycle, value in result["lane"] if value == SLOT_HEADER and release <= cycle <= slots[-1][0]]
    check(slots[-1][0] - release == 15 + len(headers), "video slots not back to back after the release")

    # held slots with entries waiting are stuffing that counts no underflow
    waiting = [cycle for cycle, stream in result["underflows"] if base_slots[0][0] - 4 <= cycle < release - 4]
    check(not waiting, "underflows while entries wait: %s" % waiting[:3])
    check(result["registers"][0x45] == len(result["underflows"]), "UNDERFLOW_COUNT")
    check(model.streams[0].held, "stream 0 not held after its FIFO runs dry again")

    # the FIFO of depth 4 releases the stream when full
    _, shallow, _ = hysteresis_run(True, depth=4)
    check(shallow["lane"] == result["lane"], "lane trace depends on PREFETCH_DEPTH")

    # a flush clears the hold
    model, result, _ = hysteresis_run(True, cycles=3500, flush_at=230)
    check(model.streams[0].held and result["swaps"] == [1478], "stream 0 not held before the flush")
    model, result, _ = hysteresis_run(True, cycles=3700, flush_at=230)
    check(result["swaps"] == [1478, 3590], "swaps %s" % result["swaps"])
    check(not model.streams[0].held, "hold survives the flush")


# counter clears

CLEARED_COUNTERS = {"malformed": 0x04, "drop": 0x56, "underflow": 0x65}

# Another counter's event placed at the edge of a clear
NEIGHBOUR_EVENTS = {"malformed": "drop0", "drop": "drop0", "underflow": "malformed"}


class SaturatedModel(MstModel):
    """Model whose counters leave every core reset at 0xFFFF."""

    def _core_clear(self):
        super()._core_clear()
        self.malformed_count = 0xFFFF
        for st in self.streams:
            st.drop_count = 0xFFFF
            st.underflow_count = 0xFFFF


def event_beats(kind, edge):
    # a one-beat packet whose header is in P0 in the cycle before the edge
    if kind == "malformed":
        return packet_beats(0, 0, bytes(12), earliest=edge - 2)
    stream = 0 if kind == "drop0" else 1
    return packet_beats(1, stream, bytes(12), earliest=edge - 2)


def clear_run(counter, events, switch, neighbour=(), saturated=False):
    """Clears of one counter in consecutive accesses, then a read of it.

    events[i] gives write i the counter's own event at its edge, and the
    writes listed in neighbour get another counter's event there. Stream 2
    owns every slot with X.Y at its allocation and gets no data, so each
    of its decisions is an underflow. Streams 0 and 1 own no slot, so
    their packets are dropped.
    """
    address = CLEARED_COUNTERS[counter]
    accesses = configure(lambda entry: 2, [(2, 63, 65535)])
    accesses += [("w", address, 0, 260)] + [("w", address, 0)] * (len(events) - 1) + [("r", address, 0)]

    # find the write edges, which neither traffic nor the lane moves
    probe = MstModel().run(stimulus(4000), RingScript(accesses, start=2))
    edges = [entry[0] for entry in probe["accesses"] if entry[1] == 1 and entry[2] == address]
    check(len(edges) == len(events) and probe["swaps"] and probe["swaps"][0] < edges[0] - 100, "writes %s" % edges)

    # two events of the counter ahead of the first clear, then the planned ones
    own = {"malformed": "malformed", "drop": "drop1", "underflow": "underflow"}[counter]
    warm = [edges[0] - 40, edges[0] - 20]
    planned = [(edge, own) for edge, wanted in zip(edges, events) if wanted]
    planned += [(edges[index], NEIGHBOUR_EVENTS[counter]) for index in neighbour]
    beats = []
    pulses = []
    for edge, kind in sorted([(edge, own) for edge in warm] + planned):
        if kind == "underflow":
            pulses.append(edge - 2)
        else:
            beats += event_beats(kind, edge)

    # the lane advances only in the cycle after a pulse, so each pulse decides one slot
    def run(model, extra):
        ready = sorted(set(pulses) | set(extra))
        levels = [(0, 1), (edges[0] - 200, 0)]
        for cycle in ready:
            levels += [(cycle, 1), (cycle + 1, 0)]
        master = RingScript(accesses, start=2)
        result = model.run(stimulus(edges[-1] + 300, beats=beats, lane_ready=levels), master)
        return result, master

    # step the slot counter past a header that would fall on a pulse
    extra = []
    for attempt in range(3):
        result, master = run(MstModel(), extra)
        missed = [cycle for cycle in pulses if (cycle + 1, 2) not in result["underflows"]]
        if not missed:
            break
        extra.append(missed[0] - 30)
    check(not missed, "pulses in cycles %s decide no underflow" % missed)

    # check that each write meets exactly the events planned for it
    found = {(cycle + 1, "malformed") for cycle in result["malformed"]}
    found |= {(cycle + 1, "drop%d" % stream) for cycle, stream in result["drops"]}
    found |= {(cycle + 1, "underflow") for cycle, stream in result["underflows"] if stream == 2}
    for edge in edges:
        met = sorted(kind for at, kind in found if at == edge)
        wanted = sorted(kind for at, kind in planned if at == edge)
        check(met == wanted, "write at edge %d meets %s, planned %s" % (edge, met, wanted))

    model = (SaturatedModel if saturated else MstModel)(clear_keeps_event=switch)
    result, master = run(model, extra)
    check([entry["status"] for entry in master.log[-len(events) - 1:]] == [STATUS_DONE] * (len(events) + 1), "statuses")
    return master.log[-1]["value"]


def test_counter_clear_with_event():
    # the revision keeps the event and leaves 1, from 0xFFFF too, while the base clears to 0
    for counter in CLEARED_COUNTERS:
        for saturated in (False, True):
            value = clear_run(counter, [True], True, saturated=saturated)
            check(value == 1, "%s, saturated %s: %d after a clear with its event" % (counter, saturated, value))
            value = clear_run(counter, [True], False, saturated=saturated)
            check(value == 0, "%s, saturated %s: %d after a clear with its event, base rule" % (counter, saturated, value))


def test_counter_clear_alone():
    # a clear without the counter's own event leaves 0, also when another counter counts at that edge
    for counter in CLEARED_COUNTERS:
        for saturated in (False, True):
            for switch in (True, False):
                value = clear_run(counter, [False], switch, neighbour=[0], saturated=saturated)
                check(value == 0, "%s, saturated %s, switch %s: %d after a clear alone" % (counter, saturated, switch, value))


def test_counter_back_to_back_clears():
    # the second of two clears in consecutive accesses sets the count again, whatever the first left
    for counter in CLEARED_COUNTERS:
        for events, revision, base in (([True, True], 1, 0), ([True, False], 0, 0), ([False, True], 1, 0)):
            value = clear_run(counter, events, True)
            check(value == revision, "%s, events %s: %d after back-to-back clears" % (counter, events, value))
            value = clear_run(counter, events, False)
            check(value == base, "%s, events %s: %d after back-to-back clears, base rule" % (counter, events, value))


def test_act_timing():
    # ACT done at the edge that ends slot 1: slot 2 is the first armed decision, MTPs n+1..n+4 carry ACT
    # and slot 1 of MTP n+5 is the first decided from the new table, 319 slots after slot 2
    seen = set()
    for lane_start in range(64):
        base = table_accesses(lambda entry: 0) + stream_accesses(0, 0, 0)
        master = RingScript(base + [("w", 0x02, 0, 150)], start=2)
        result = MstModel().run(stimulus(3000, lane_ready=[(lane_start, 1)]), master)
        arm_edge = [a[0] for a in result["accesses"] if a[2] == 0x02][0]
        lane = lane_map(result)
        headers = [cycle for cycle, data in result["lane"] if data in (SLOT_HEADER, SLOT_ACT_HEADER)]
        act_headers = [cycle for cycle, data in result["lane"] if data == SLOT_ACT_HEADER]
        check(len(act_headers) == 4, "ACT headers %d" % len(act_headers))
        armed_slot = (arm_edge - (headers[0] - 4)) % 64
        seen.add(armed_slot)
        swap = result["swaps"][0]
        check(lane[swap - 64 + 4] == SLOT_ACT_HEADER, "last header before the swap is not ACT")
        check(lane[swap + 4] == SLOT_HEADER, "first header after the swap is not plain")
        check(lane[swap + 1 + 4] == SLOT_STUFFING, "slot 1 after the swap is %x" % lane[swap + 1 + 4])
        check(lane[swap - 1 + 4] == SLOT_UNOWNED, "slot 63 before the swap is %x" % lane[swap - 1 + 4])
        distance = swap + 1 - arm_edge
        expected = 4 * 64 + 1 if armed_slot == 0 else 5 * 64 + 1 - armed_slot
        check(distance == expected, "armed in slot %d, live %d later, expected %d" % (armed_slot, distance, expected))
        check(act_headers[0] - 4 >= arm_edge, "ACT header before arming")
        if armed_slot == 2:
            check(distance == 319, "319")
    check(2 in seen and 0 in seen, "arm slots covered %s" % sorted(seen))


def test_refusal_while_armed():
    config = table_accesses(lambda entry: 0)[:1] + [("w", 0x02, 0), ("w", 0x10, 0x1234), ("w", 0x02, 0),
                                                     ("r", 0x03, 0), ("r", 0x01, 0), ("r", 0x10, 0)]
    master = RingScript(config, start=2)
    MstModel().run(stimulus(1500), master)
    log = master.log
    check([entry["status"] for entry in log] == [0, 0, 2, 2, 0, 0, 0], "statuses %s" % [e["status"] for e in log])
    check(log[4]["value"] == 2, "REFUSED_COUNT %d" % log[4]["value"])
    check(log[5]["value"] == 1, "STATUS %d" % log[5]["value"])
    check(log[6]["value"] == 0x8880, "pending %x" % log[6]["value"])


def test_secondary_packet_slots():
    # owned, never due (bpp 0): SS, three payload slots, SE
    start = 2500
    payload = bytes(range(0x30, 0x3A))
    config = configure(lambda entry: 3, [(3, 0, 0)])
    master = RingScript(config, start=2)
    beats = packet_beats(2, 3, payload, earliest=start)
    result = MstModel().run(stimulus(start + 200, beats=beats), master)
    swap = result["swaps"][0]
    lane = lane_map(result)

    # words readable in A+5, arrive in A+9 and A+10
    decision = start + 9
    if slot_of(decision, swap) == 0:
        decision += 1
    sequence = []
    cycle = decision
    while len(sequence) < 5:
        if slot_of(cycle, swap) != 0:
            sequence.append(lane[cycle + 4])
        cycle += 1
    expected = [SLOT_SS,
                lanes(int.from_bytes(payload[0:4], "little")),
                lanes(int.from_bytes(payload[4:8], "little")),
                lanes(int.from_bytes(payload[8:10], "little")),
                SLOT_SE]
    check(sequence == expected, "secondary slots %s" % [hex(x) for x in sequence])
    check(lane[decision + 3] in (SLOT_STUFFING, SLOT_HEADER), "slot before SS")


def test_clock_recovery():
    # two clock-sync packets: Mvid = dS * 32768 / dT at edge a + 21 of the second one
    start = 2500
    first = packet_beats(3, 1, (1000).to_bytes(4, "little") + bytes(4), earliest=start)
    second = packet_beats(3, 1, (1000 + 5000).to_bytes(4, "little") + bytes(4), earliest=start + 50)
    timestamps = [(start - 10, 70000), (start + 40, 70000 + 8192)]
    config = [("w", 0x50, 20)]
    master = RingScript(config, start=2)
    result = MstModel().run(stimulus(start + 71, beats=first + second, timestamps=timestamps), master)
    check(result["accept"] == [start, start + 50], "accept %s" % result["accept"])
    check(result["streams"][1]["mvid"] == 0, "Mvid visible before cycle a + 21")
    result = MstModel().run(stimulus(start + 72, beats=first + second, timestamps=timestamps), RingScript(config, start=2))
    check(result["streams"][1]["mvid"] == 5000 * 32768 // 8192, "Mvid %d" % result["streams"][1]["mvid"])

    # a second measurement moves Mvid a quarter of the way
    third = packet_beats(3, 1, (6000 + 4096).to_bytes(4, "little") + bytes(4), earliest=start + 100)
    timestamps.append((start + 90, 70000 + 8192 + 8192))
    result = MstModel().run(stimulus(start + 200, beats=first + second + third, timestamps=timestamps),
                            RingScript(config, start=2))
    old = 5000 * 32768 // 8192
    new = 4096 * 32768 // 8192
    check(result["streams"][1]["mvid"] == old + ((new - old) >> 2), "filtered Mvid %d" % result["streams"][1]["mvid"])


def test_xy_fill_correction():
    # 1015 bytes admitted, 63 words sent, 7 bytes held as residual: F = 7 and xy = 32768 + 4 * (7 - 1024)
    start = 2500
    payloads = [bytes(1 + (i % 250) for i in range(203)) for _ in range(5)]
    config = configure(lambda entry: 0 if entry <= 8 else None, [(0, 8, 16384)])
    master = RingScript(config, start=2)
    beats = []
    for payload in payloads:
        beats += packet_beats(1, 0, payload, earliest=start)
    result = MstModel().run(stimulus(start + 4000, beats=beats), master)
    streams = result["streams"]
    video = [c for c, d in result["lane"] if c >= start and d and not d & (1 << 8)]
    check(len(video) == 63 * 4, "video slots %d" % len(video))
    check(streams[0]["fill"] == 7, "F %d" % streams[0]["fill"])
    check(result["registers"][0x47] == 7, "FILL register")
    check(streams[0]["xy"] == 28700, "xy %d" % streams[0]["xy"])
    check(result["registers"][0x42] == 7 and result["registers"][0x43] == 28, "XY registers")


def test_admission_space():
    # lane stalled: eight 252-byte packets fill the buffer less the prefetch reads, the ninth fits only at depth 8
    start = 2500
    config = configure(lambda entry: 0, [(0, 0, 0)])
    beats = []
    for _ in range(8):
        beats += packet_beats(1, 0, bytes(252), earliest=start)
    beats += packet_beats(1, 0, bytes(160), earliest=start + 300)
    beats += packet_beats(1, 0, bytes(1), earliest=start + 300)
    # the 160-byte packet has 11 beats, so its header is in P0 in cycle start + 301 and the next in start + 312
    for depth, dropped, occupancy in ((8, start + 312, 2048), (4, start + 301, 1953)):
        result = MstModel(depth).run(stimulus(start + 500, beats=beats, lane_ready=[(0, 1), (start - 10, 0)]),
                                     RingScript(config, start=2))
        check(result["drops"] == [(dropped, 0)], "depth %d drops %s" % (depth, result["drops"]))
        check(result["registers"][0x46] == 1, "DROP_COUNT %d" % result["registers"][0x46])
        check(result["streams"][0]["occupancy"] == occupancy, "occupancy %d" % result["streams"][0]["occupancy"])


# ring node

def ring_run(words, cycles=600, phase=3300, resets=None):
    return MstModel().run(stimulus(cycles, lane_ready=(), phase=phase, ring_words=words, resets=resets))


def test_ring_read_response_timing():
    # request in ring cycle n answered in ring cycle n + 6 at every phase
    for phase in (3300, 5830, 8170, 200, 9400):
        result = ring_run([(10, request_word(False, 0x00))], phase=phase)
        check(result["ring_out"] == [(16, ring_word(2, 0, STATUS_DONE, 0x00, 0x4D53))],
              "phase %d: %s" % (phase, result["ring_out"]))


def test_ring_write_then_read():
    words = [(10, request_word(True, 0x60, 0xFFFF)), (20, request_word(False, 0x60))]
    result = ring_run(words)
    check(result["ring_out"] == [(16, ring_word(2, 0, STATUS_DONE, 0x60, 0xFFFF)),
                                 (26, ring_word(2, 0, STATUS_DONE, 0x60, 0x003F))], "%s" % result["ring_out"])
    # the write is done at the core edge two cycles after the request is first seen
    access = result["accesses"][0]
    request_rise = 3300 + 12 * RING_PERIOD_PS
    first_edge = (request_rise - 500) // 1000 + 1
    check(access[0] == first_edge + 3, "access edge %d, expected %d" % (access[0], first_edge + 3))


def test_ring_errors():
    words = [(10, request_word(True, 0x00, 5)), (20, request_word(False, 0x08, 7)), (30, request_word(False, 0x48)),
             (40, ring_word(1, 0, 2, 0x01, 9))]
    result = ring_run(words)
    check(result["ring_out"] == [(16, ring_word(2, 0, STATUS_ERROR, 0x00, 5)),
                                 (26, ring_word(2, 0, STATUS_ERROR, 0x08, 7)),
                                 (36, ring_word(2, 0, STATUS_ERROR, 0x48, 0)),
                                 (46, ring_word(2, 0, STATUS_ERROR, 0x01, 9))], "%s" % result["ring_out"])


def test_ring_busy_retry_and_forwarding():
    words = [(10, request_word(False, 0x00)), (11, request_word(True, 0x40, 3)),
             (12, request_word(False, 0x00, 0, hop=2)), (13, ring_word(2, 3, 0, 0x11, 0x2222)),
             (14, ring_word(2, 15, 0, 0x11, 0x2222)), (15, 0x00001234), (16, 0xC0000055)]
    result = ring_run(words)
    expected = [(13, ring_word(2, 0, STATUS_RETRY, 0x40, 3)),
                (14, request_word(False, 0x00, 0, hop=1)),
                (15, ring_word(2, 4, 0, 0x11, 0x2222)),
                (16, ring_word(2, 15, 0, 0x11, 0x2222)),
                (17, ring_word(2, 0, STATUS_DONE, 0x00, 0x4D53)),
                (18, 0xC0000055)]
    check(result["ring_out"] == expected, "%s" % [(c, hex(w)) for c, w in result["ring_out"]])


def test_ring_response_waits_for_gap():
    # downstream responses fill every slot until ring cycle 20, an idle word may carry the response
    words = [(10, request_word(False, 0x00))] + [(c, ring_word(2, 1, 0, 0x22, c)) for c in range(11, 21)]
    result = ring_run(words)
    ours = [entry for entry in result["ring_out"] if entry[1] == ring_word(2, 0, STATUS_DONE, 0x00, 0x4D53)]
    check(ours == [(23, ring_word(2, 0, STATUS_DONE, 0x00, 0x4D53))], "%s" % ours)
    words = [(10, request_word(False, 0x00))] + [(c, ring_word(2, 1, 0, 0x22, c)) for c in range(11, 18)]
    words += [(18, 0x00000000)] + [(c, ring_word(2, 1, 0, 0x22, c)) for c in range(19, 25)]
    result = ring_run(words)
    check((20, ring_word(2, 0, STATUS_DONE, 0x00, 0x4D53)) in result["ring_out"], "idle word not replaced")


def test_ring_retry_while_core_in_reset():
    # core held in reset: every request answered retry, no access done
    result = ring_run([(10, request_word(False, 0x00))], resets=[(2, 1, 1)])
    check(result["ring_out"] == [(12, ring_word(2, 0, STATUS_RETRY, 0x00, 0))], "%s" % result["ring_out"])
    check(result["accesses"] == [], "access during core reset")


def test_core_reset_withdraws_access():
    # core reset around a held write: one response each, the write done at most once after the reset
    withdrawn = 0
    for reset_cycle in range(100, 200, 3):
        master = RingScript([("w", 0x40, 21), ("r", 0x40, 0, 60)], start=10)
        resets = [(2, 0, 1), (2, 1, 1), (reset_cycle, 0, 0), (reset_cycle + 4, 0, 1)]
        result = MstModel().run(stimulus(2000, lane_ready=(), resets=resets), master)
        check(master.done(), "master not done at reset %d" % reset_cycle)
        check(len(master.log) == 2 and master.log[0]["status"] == STATUS_DONE, "log %s" % master.log)
        release = reset_cycle + 4 + 3
        writes = [a[0] for a in result["accesses"] if a[1] == 1]
        after = [edge for edge in writes if edge > release]
        check(len(after) <= 1, "write done twice: phase 3300, write driven in ring cycle 10, core_rst_n low in "
              "core cycles %d to %d, writes at core edges %s, %d retry" % (reset_cycle, reset_cycle + 4, writes, master.retries))
        expected = 21 if after else 0
        check(master.log[1]["value"] == expected, "reset %d: read back %d, writes %s" % (reset_cycle, master.log[1]["value"], writes))
        if master.retries:
            withdrawn += 1
    check(withdrawn > 0, "no reset timing withdrew the access")


def test_ring_reset_drops_output():
    # ring reset from ring cycle 32 to 35 loses the response, an access in cycle 36 is taken normally
    words = [(28, request_word(False, 0x00)), (36, request_word(False, 0x01))]
    result = ring_run(words, resets=[(2, 0, 1), (2, 1, 1), (300, 1, 0), (340, 1, 1)])
    check(result["ring_out"] == [(42, ring_word(2, 0, STATUS_DONE, 0x01, 0))], "ring_out %s" % result["ring_out"])
    check([a[2] for a in result["accesses"]] == [0x00, 0x01], "accesses %s" % result["accesses"])


def test_flush_on_slot_loss():
    # stream 0 loses its slots while data waits: buffers are emptied, new data starts clean later
    start = 2500
    payload = bytes(range(200))
    config = configure(lambda entry: 0, [(0, 8, 100)])
    later = [(operation, address, data, 200) for operation, address, data in table_accesses(lambda entry: None)]
    master = RingScript(config + later + [("w", 0x02, 0)], start=2)
    beats = packet_beats(1, 0, payload, earliest=start)
    result = MstModel().run(stimulus(start + 2000, beats=beats), master)
    check(len(result["swaps"]) == 2 and result["swaps"][1] > start + 300, "swaps %s" % result["swaps"])
    st = result["streams"][0]
    check(st["occupancy"] == 0 and st["avail"] == 0 and st["fill"] == 0 and st["credits"] == 8, "flush %s" % st)


# throughput

def workload(cycles):
    # four streams of 15 or 16 slots at about 14 video slots per MTP, lane_ready 81 of every 100 cycles
    config = table_accesses(lambda entry: entry % 4)
    for stream in range(4):
        config += stream_accesses(stream, 24, 9557)
    config.append(("w", 0x02, 0))
    beats = []
    earliest = 1500
    count = [0, 0, 0, 0]
    packet = 0
    while earliest < cycles:
        stream = packet % 4
        payload = bytes((count[stream] + i) & 0xFF for i in range(240))
        count[stream] += 240
        beats += packet_beats(1, stream, payload, earliest=earliest)
        earliest += 85
        packet += 1
    lane_ready = []
    for c in range(cycles):
        level = 1 if (c * 81) % 100 < 81 else 0
        if not lane_ready or lane_ready[-1][1] != level:
            lane_ready.append((c, level))
    return stimulus(cycles, beats=beats, lane_ready=lane_ready), RingScript(config, start=2)


def test_speed():
    cycles = 40000
    stim, master = workload(cycles)

    # Time the model on processor time, so that other jobs on the machine do not fail the test
    began = time.process_time()
    result = MstModel().run(stim, master)
    elapsed = time.process_time() - began
    rate = cycles / elapsed
    video = sum(1 for _, data in result["lane"] if data and not data & (1 << 8))
    late = [entry for entry in result["underflows"] if entry[0] > 12000]
    print("    %d cycles in %.2f s, %.0f cycles/s, %d lane transfers, %d video slots, %d drops, %d late underflows"
          % (cycles, elapsed, rate, len(result["lane"]), video, len(result["drops"]), len(late)))
    check(video > cycles // 2, "workload carries too little video")
    check(rate >= 20000, "model too slow: %.0f cycles/s" % rate)


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failed = []
    for name, function in tests:
        print("RUN  %s" % name, flush=True)
        try:
            function()
        except Exception:
            traceback.print_exc()
            print("FAIL %s" % name, flush=True)
            failed.append(name)
        else:
            print("PASS %s" % name, flush=True)
    print("%d tests, %d failed" % (len(tests), len(failed)))
    if failed:
        print("FAILED: %s" % ", ".join(failed))
        sys.exit(1)


if __name__ == "__main__":
    main()

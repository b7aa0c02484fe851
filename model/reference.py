# ============================================================================
# reference.py
# Expected record stream of either build
# ============================================================================

import argparse
import importlib
import json
import os
import sys
import time

import numpy as np

from . import packet_path, records, regs
from .follower import Follower
from .link import ADV_AA, bin_to_channel, channel_to_bin
from .trigger import Trigger

CHUNK = 44 * 1000
FRAME = 44

# Zero samples after the file: the longest packet on air, 2,120 bits, and
# the part that the testbench always runs
TAIL_LIMIT = 2_120 * 88
TAIL_RUN = 2_000

# Sync timestamps, in samples before and after the decision time of a slot's
# releasing CLOSE, between which the RTL's table probe of a receiver's copy and
# the removal of the address can come in either order. A packet is marked
# optional when either copy can lie there, hence the copy window on each side.
RELEASE_RACE_BEFORE = 256
RELEASE_RACE_AFTER = 128


# Clocks from a packet's end frame to its last word at the trigger, less the
# common latency. The channelizer puts out bin b of a frame b clocks after
# bin 0, and the packet then enters one word a clock. Queueing in the
# combiner and the follower is not modelled.
def packet_lag(packet, record):
    return channel_to_bin(packet.chan) + len(record.words) - 1


# ----------------------------------------------------------------------------
# Address table stand-in for the packet-level path
# ----------------------------------------------------------------------------
class AddressTable:
    def __init__(self):
        self.entries = {}
        try:
            self.front = importlib.import_module("model.front").AddressTable()
        except (ImportError, AttributeError):
            self.front = None

    def insert(self, aa, slot, crc_init):
        if self.front is not None and not self.front.insert(aa, slot, crc_init):
            return False
        self.entries[aa] = (slot, crc_init)
        return True

    def remove(self, aa):
        if self.front is not None:
            self.front.remove(aa)
        self.entries.pop(aa, None)

    def __contains__(self, aa):
        return aa in self.entries


class DemodTable:
    def __init__(self, demod):
        self.demod = demod
        self.entries = set()

    def insert(self, aa, slot, crc_init):
        ok = bool(self.demod.table_insert(aa, slot, crc_init))
        if ok:
            self.entries.add(aa)
        return ok

    def remove(self, aa):
        self.demod.table_remove(aa)
        self.entries.discard(aa)

    def __contains__(self, aa):
        return aa in self.entries


# ----------------------------------------------------------------------------
# Core units after the combiner
# ----------------------------------------------------------------------------
class Core:
    def __init__(self, scenario, build, tables, planned=False, gaps=()):
        self.build = build
        self.gaps = sorted((hold, resume) for hold, resume, *_ in gaps)
        self.resumes = list(self.gaps)
        self.out = []
        host = scenario["host"]
        for tag, (when, op, address, data) in enumerate(host):
            error = regs.unmapped(address, build, planned)
            self.out_record(records.reg_response(tag & 0xFF, address, 0, error, -1))
        keys = regs.decode_keys(host) if planned and build == "full" else []
        self.trigger = None
        if planned and build == "export":
            self.trigger = Trigger(regs.decode_trigger(host))
        self.tables = tables
        self.follower = Follower(build, keys, tables, self.emit, planned=planned)
        self.labelled = []
        self.released = {}

    def out_record(self, record):
        record.order = len(self.out)
        self.out.append(record)

    def emit(self, record, packet=None):
        if record.type == records.REC_CONN_RELEASE:
            self.released[record.words[4]] = record.emit
        if self.trigger is None:
            released = [record]
        elif packet is None:
            released = self.trigger.offer(record)
        else:
            released = self.trigger.offer(record, packet, packet_lag(packet, record))
        for item in released:
            self.out_record(item)

    # The demodulator probes the table at sync, so a packet that syncs before
    # its slot's releasing CLOSE and ends after it is passed on unlabelled.
    # The model's tables change only when a packet reaches the follower, up
    # to a chunk late, so the release time decides for an address that left.
    def packet(self, packet):
        follower = self.follower

        # lost in a gap
        if any(packet.ts < resume and packet.arrival > hold for hold, resume in self.gaps):
            return
        self.resume_until(packet.arrival)
        follower.advance(packet.arrival)
        if packet.aa_adv:
            follower.advertising(packet, packet.arrival)
            self.complete([(packet, packet.pdu, [])], packet.arrival)
            return
        optional = False
        if packet.aa not in self.tables[0]:
            released = self.released.get(packet.aa)
            span = packet_path.COPY_WINDOW
            if released is None or packet.ts >= released + RELEASE_RACE_AFTER + span:
                return
            optional = packet.ts >= released - RELEASE_RACE_BEFORE - span
        self.complete(follower.data(packet, packet.arrival), packet.arrival, optional)

    def complete(self, done, emit_time, optional=False):
        for packet, pdu, l2cap_events in done:
            self.labelled.append((packet, pdu))
            record = records.packet(packet, pdu, emit_time)
            if optional:
                record.text += " optional"
            self.emit(record, packet)
            for event in l2cap_events:
                if event["kind"] == "sdu":
                    self.emit(records.l2cap_sdu(packet.slot, packet.dir, event["decrypted"],
                                                event["sdu"], event["first_counter"],
                                                event["last_counter"], event["fragments"],
                                                event["ts"], emit_time))
                else:
                    self.emit(records.l2cap_frag(packet.slot, packet.dir, event["decrypted"],
                                                 event["reason"], event["length"], event["cid"],
                                                 event["offset"], event["data"], event["ts"],
                                                 emit_time))

    # The core stops at the hold and runs RESUME at core_resume, taken as the
    # GAP_END timestamp. Events whose times fall in the gap are stepped over
    # there, so none of them is opened, closed or counted as a miss.
    def resume_until(self, now):
        while self.resumes and self.resumes[0][0] <= now:
            hold, resume = self.resumes.pop(0)
            self.follower.advance(hold)
            self.follower.resume(resume)

    def finish(self, end):
        self.resume_until(end)
        self.follower.advance(end)
        self.complete(self.follower.flush(), end)
        return sorted(self.out, key=lambda r: (r.emit, r.order))


# ----------------------------------------------------------------------------
# Host writes that the shell acts on
#   Host times count from receiver A's first file sample. A write lands in
#   its domain up to WRITE_LATENCY after its time, and a record is committed
#   up to RECORD_LATENCY after its emit time, so records near either edge of
#   a reset or a restart are optional.
# ----------------------------------------------------------------------------
SYS_RESET = 0x000C
ALIGN_TRIM = 0x1000
ALIGN_CONTROL = 0x1004
RESET_SDRAM = 1 << 1
RESET_HOLD = 113                    # 32 clk_ctrl cycles
WRITE_LATENCY = 440                 # 5 us
RECORD_LATENCY = 3_520              # 40 us
SDRAM_SETTLE = 5_280                # initialization and drain after the release, 60 us
CROSSING_WORDS = 512
CROSSING_SLACK = 32                 # a record half read when the reset came
SYNC_OFFSET = 3_520                 # preamble and access address
FLUSH_SPAN = 2 * FRAME


def host_time(ts0, when_ns):
    return ts0 + when_ns * 88 // 1000


def sdram_resets(host, ts0):
    """Spans of a clk_sdram reset held by SYS RESET writes closer together
    than the reset hold."""
    spans = []
    for when, op, address, data in host:
        if op != regs.HOST_WRITE or address != SYS_RESET or not data & RESET_SDRAM:
            continue
        at = host_time(ts0, when)
        if spans and at <= spans[-1][1]:
            spans[-1][1] = at + RESET_HOLD
        else:
            spans.append([at, at + RESET_HOLD])
    return spans


def b_restarts(host, ts0):
    """Times of TRIM and CONTROL writes, each of which restarts the B FIFO and
    flushes both demodulators."""
    return [host_time(ts0, when) for when, op, address, data in host
            if op == regs.HOST_WRITE and (address == ALIGN_TRIM
                                          or (address == ALIGN_CONTROL and data & 1))]


def optional(record):
    if not record.text.endswith(" optional"):
        record.text += " optional"


def shell_effects(stream, host, ts0):
    """Records as the host receives them after the shell's own events. A
    packet in the air at a B restart may lose either copy or both. Records
    committed while clk_sdram is in reset wait in the crossing buffer, and
    once one does not fit, every later one is dropped until the reset ends."""
    core = [r for r in stream if r.type != records.REC_REG_RESPONSE]
    for restart in b_restarts(host, ts0):
        for record in core:
            if record.type == records.REC_PACKET and record.ts - SYNC_OFFSET \
                    <= restart + WRITE_LATENCY + FLUSH_SPAN and record.emit >= restart:
                optional(record)

    dropped = set()
    for low, high in sdram_resets(host, ts0):
        held = []
        for record in core:
            if low - RECORD_LATENCY <= record.emit <= low + WRITE_LATENCY:
                optional(record)
            elif high - RECORD_LATENCY <= record.emit <= high + WRITE_LATENCY + SDRAM_SETTLE:
                optional(record)
            elif low + WRITE_LATENCY < record.emit < high - RECORD_LATENCY:
                held.append(record)
        early = CROSSING_SLACK + sum(len(r.words) for r in core
                                     if low - RECORD_LATENCY <= r.emit <= low + WRITE_LATENCY)
        late = 0
        fits_early = fits_late = True
        for record in held:
            early += len(record.words)
            late += len(record.words)
            fits_early = fits_early and early <= CROSSING_WORDS
            fits_late = fits_late and late <= CROSSING_WORDS
            if not fits_late:
                dropped.add(id(record))
            elif not fits_early:
                optional(record)
    return [r for r in stream if id(r) not in dropped]


# ----------------------------------------------------------------------------
# Packet-level path
# ----------------------------------------------------------------------------
def run_packet_level(scenario, ts0_a, ts0_b, build, core_out=None, planned=False):
    tables = [AddressTable(), AddressTable()]
    core = Core(scenario, build, tables, planned)
    found = packet_path.candidates(scenario, ts0_a, ts0_b)
    for packet in packet_path.combine(found["a"], found["b"]):
        core.packet(packet)
    if core_out is not None:
        core_out.append(core)
    return shell_effects(core.finish(ts0_a + scenario["samples"]), scenario["host"], ts0_a)


# ----------------------------------------------------------------------------
# Bit-exact path through the channelizer and front-end models
# ----------------------------------------------------------------------------
def dsp_modules():
    try:
        channelizer = importlib.import_module("model.channelizer")
        front = importlib.import_module("model.front")
    except ImportError as error:
        raise RuntimeError(f"bit-exact path needs model/channelizer.py and model/front.py ({error})")
    return channelizer, front


def _field(desc, name, default=None):
    if isinstance(desc, dict):
        return desc.get(name, default)
    return getattr(desc, name, default)


def to_packet(desc):
    chan = _field(desc, "chan")
    if chan is None:
        chan = bin_to_channel(_field(desc, "bin"))
    aa = _field(desc, "aa")
    packet = packet_path.Packet(rx=_field(desc, "rx", 0), chan=chan, aa=aa, aa_adv=aa == ADV_AA,
                                ts=_field(desc, "ts"), pdu=bytes(_field(desc, "pdu")),
                                crc_ok=bool(_field(desc, "crc_ok")), rssi=_field(desc, "rssi", 0))
    packet.rx_seen = _field(desc, "rx_seen", 1 << packet.rx)
    packet.rssi_a = _field(desc, "rssi_a", 0)
    packet.rssi_b = _field(desc, "rssi_b", 0)
    packet.arrival = _field(desc, "end_ts", None) or packet.end_ts()
    return packet


# The combiner takes an arrival only when its cycle comes up at the head of
# its queue. A frame can end packets on several bins out of end order, so
# each descriptor is placed by its cycle instead of appended.
def queue_in_order(combiner, side, desc, cycle):
    queue = combiner.incoming[side]
    position = len(queue)
    while position and queue[position - 1][0] > cycle:
        position -= 1
    if position == len(queue):
        combiner.push(side, desc, cycle)
    else:
        queue.insert(position, (cycle, desc))


def sample_pieces(total, ts0, gaps):
    """File ranges of one receiver that reach the core, each with its
    timestamp offset: the samples before each hold, then those from
    core_resume on with the offset measured after the gap."""
    pieces = []
    begin, offset = 0, ts0
    for hold, resume, after in gaps:
        end = min(total, max(begin, hold - offset))
        pieces.append((begin, end, offset))
        begin, offset = min(total, max(end, resume - after)), after
    pieces.append((begin, total, offset))
    return pieces


def first_sign(chan, first_ts, starts):
    """Begin a channelizer with the sign of the image's, whose last start
    before first_ts came at a frame of the timestamp given in starts."""
    first_frame = first_ts + (-first_ts) % FRAME
    before = [ts for ts in starts if ts <= first_frame]
    if before:
        chan.frames_since_restart = (first_frame - max(before)) // FRAME % 2


def run_bit_exact(directory, scenario, ts0_a, ts0_b, build, chunk=CHUNK, planned=False, gaps=(),
                  chan_starts=((), ())):
    from . import render
    channelizer, front = dsp_modules()
    use_b = scenario.get("receiver_b", True)
    demods = [front.Demodulator(0), front.Demodulator(1)]
    tables = [DemodTable(demods[0]), DemodTable(demods[1])]
    core = Core(scenario, build, tables, planned, gaps)
    chans = [channelizer.Channelizer(), channelizer.Channelizer()]
    combiner = front.Combiner()
    combiner.cycle = min(ts0_a, ts0_b)
    files = [open(os.path.join(directory, "samples_a.txt")),
             open(os.path.join(directory, "samples_b.txt"))]
    read = [0, 0]
    total = scenario["samples"]
    gaps = sorted(gaps)
    pieces = [sample_pieces(total, ts0_a, [(hold, resume, a) for hold, resume, a, _ in gaps]),
              sample_pieces(total, ts0_b, [(hold, resume, b) for hold, resume, _, b in gaps])]
    for rx in (0, 1):
        begin, _, offset = pieces[rx][0]
        first_sign(chans[rx], offset + begin, chan_starts[rx])

    for number in range(len(gaps) + 1):
        spans = [pieces[0][number], pieces[1][number]]

        # Gap: descriptors of the samples before the hold are taken in, the
        # combiner skips the cycles that the stopped core never ran, and the
        # demodulators lose their partial packets as with core_flush
        if number:
            last = max([queue[-1][0] for queue in combiner.incoming if queue], default=combiner.cycle)
            for kept in combiner.run(max(combiner.cycle, last + 1), b_present=use_b):
                core.packet(to_packet(kept))
            combiner.cycle = max(combiner.cycle, min(begin + offset for begin, _, offset in spans))
            for demod in demods:
                demod.flush()

        length = max(end - begin for begin, end, _ in spans)
        for step in range(0, length, chunk):
            reached = []
            for rx in (0, 1):
                begin, end, offset = spans[rx]
                first = min(end, begin + step)
                stop = min(end, first + chunk)
                reached.append(offset + stop)
                while read[rx] < first:
                    files[rx].readline()
                    read[rx] += 1
                lines = [files[rx].readline() for _ in range(stop - first)]
                read[rx] = stop
                if (rx == 1 and not use_b) or not lines:
                    continue
                i, q = render.parse_lines(lines)
                for frame_ts, bins_i, bins_q in chans[rx].process(i, q, offset + first):
                    for desc in demods[rx].process_frame(frame_ts, bins_i, bins_q):
                        if desc.end_ts + 1 < combiner.cycle:
                            raise RuntimeError(f"descriptor at {desc.end_ts} behind the combiner")
                        queue_in_order(combiner, rx, desc, desc.end_ts + 1)

            # Run the combiner only up to cycles that no later descriptor can
            # carry, because it takes arrivals exactly at their cycle.
            for kept in combiner.run(min(reached) - 2 * FRAME, b_present=use_b):
                core.packet(to_packet(kept))

    # Zero tail
    #   The testbench feeds zero samples after the file, on which the image
    #   completes a packet that the file cut short. The reference runs the
    #   same tail until no bin is receiving.
    file_end = pieces[0][-1][2] + total
    for step in range(0, TAIL_LIMIT, chunk):
        reached = []
        for rx in (0, 1):
            _, end, offset = pieces[rx][-1]
            reached.append(offset + end + step + chunk)
            if rx == 1 and not use_b:
                continue
            zeros = np.zeros(chunk, dtype=np.int32)
            for frame_ts, bins_i, bins_q in chans[rx].process(zeros, zeros, offset + end + step):
                for desc in demods[rx].process_frame(frame_ts, bins_i, bins_q):
                    queue_in_order(combiner, rx, desc, desc.end_ts + 1)
        for kept in combiner.run(min(reached) - 2 * FRAME, b_present=use_b):
            core.packet(to_packet(kept))
        if all(shared["state"] == front.SEARCH for demod in demods for shared in demod.shared):
            break

    last = max([queue[-1][0] for queue in combiner.incoming if queue], default=combiner.cycle)
    for kept in combiner.run(max(combiner.cycle, last + 1) + 8 * combiner.window, b_present=use_b):
        core.packet(to_packet(kept))
    for handle in files:
        handle.close()
    stuck = [len(queue) for queue in getattr(combiner, "incoming", [])]
    if any(stuck):
        raise RuntimeError(f"combiner left descriptors unread: {stuck}")

    # The testbench runs TAIL_RUN samples of the tail before its drain, whose
    # length varies, so records of packets that end later are optional
    stream = core.finish(max([file_end] + [record.emit for record in core.out]))
    for record in stream:
        if record.emit > file_end + TAIL_RUN:
            optional(record)
    return shell_effects(stream, scenario["host"], ts0_a)


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def write_records(stream, path):
    with open(path, "w") as handle:
        for record in stream:
            for line in record.lines():
                handle.write(line + "\n")


def load_scenario(directory):
    with open(os.path.join(directory, "scenario.json")) as handle:
        return json.load(handle)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.reference")
    parser.add_argument("directory")
    parser.add_argument("--ts0-a", type=int, required=True)
    parser.add_argument("--ts0-b", type=int, required=True)
    parser.add_argument("--build", choices=["full", "export"], required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--path", choices=["auto", "packet", "bit-exact"], default="auto",
                        help="auto takes the bit-exact path when the DSP models exist")
    parser.add_argument("--planned", action="store_true",
                        help="add the planned ccm, l2cap and trigger units to the built design")
    parser.add_argument("--gap", type=int, nargs=4, action="append", default=[],
                        metavar=("HOLD", "RESUME", "TS0_A", "TS0_B"),
                        help="clock gap: GAP_START and GAP_END timestamps and the offsets after it")
    parser.add_argument("--chan-start-a", type=int, action="append", default=[], metavar="TS",
                        help="timestamp of the first frame after a start of the image's channelizer A")
    parser.add_argument("--chan-start-b", type=int, action="append", default=[], metavar="TS")
    args = parser.parse_args(argv)
    began = time.time()
    scenario = load_scenario(args.directory)
    path = args.path
    if path == "auto":
        try:
            dsp_modules()
            path = "bit-exact"
        except RuntimeError:
            path = "packet"
    if args.gap and path != "bit-exact":
        parser.error("--gap needs the bit-exact path")
    if path == "bit-exact":
        stream = run_bit_exact(args.directory, scenario, args.ts0_a, args.ts0_b, args.build,
                               planned=args.planned, gaps=[tuple(gap) for gap in args.gap],
                               chan_starts=(args.chan_start_a, args.chan_start_b))
    else:
        stream = run_packet_level(scenario, args.ts0_a, args.ts0_b, args.build,
                                  planned=args.planned)
    write_records(stream, args.out)
    counts = {}
    for record in stream:
        name = records.NAMES.get(record.type, hex(record.type))
        counts[name] = counts.get(name, 0) + 1
    summary = " ".join(f"{k} {v}" for k, v in sorted(counts.items()))
    print(f"{scenario['name']} {args.build} ({path}): {summary}, {time.time() - began:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# run_l2cap.py
# L2CAP reassembly unit test against the model
# ============================================================================

import argparse
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import l2cap, link, records  # noqa: E402

BUILD_ROOT = os.path.join(ROOT, "build", "l2cap", "tb")
SOURCES = ["rtl/pkg/hb_pkg.sv", "rtl/l2cap/l2cap.sv", "tb/unit/l2cap/tb_l2cap.sv"]
BUILDS = {"full": (0, 48), "export": (1, 96)}

PKT_RETRANSMIT = 1 << records.PKT_RETRANSMIT
PKT_OUTSIDE = 1 << records.PKT_OUTSIDE
PKT_ENCRYPTED = 1 << records.PKT_ENCRYPTED
PKT_DECRYPTED = 1 << records.PKT_DECRYPTED
PKT_MIC_FAIL = 1 << records.PKT_MIC_FAIL
PKT_CONTROL = 1 << records.PKT_CONTROL

# pkt_desc_t fields, most significant first
DESC_FIELDS = [("rx", 1), ("bin", 6), ("chan", 6), ("aa", 32), ("aa_adv", 1), ("table_hit", 1),
               ("table_slot", 7), ("ts", 64), ("header", 16), ("length", 8), ("crc", 24),
               ("crc_ok", 1), ("rssi", 8), ("rx_seen", 2), ("rssi_a", 8), ("rssi_b", 8),
               ("slot", 7), ("event_counter", 16), ("dir", 2), ("flags", 8)]


def pack_desc(fields):
    value = 0
    for name, width in DESC_FIELDS:
        value = (value << width) | (fields.get(name, 0) & ((1 << width) - 1))
    return value


def pdu_words(header_byte, payload):
    pdu = bytes([header_byte, len(payload)]) + bytes(payload) + bytes([0x5A, 0xC3, 0x96])
    return records.pack_bytes(pdu)


# ----------------------------------------------------------------------------
# Descriptor screen, as the follower model applies it before its reassembly
# ----------------------------------------------------------------------------
def screen(build, slots, d):
    known = d["dir"] in (link.DIR_CENTRAL, link.DIR_PERIPHERAL) and d["slot"] < slots
    if not d["crc_ok"]:
        return ("lost",) if known else ("skip",)
    llid = d["header"] & 3
    if not known or llid == link.LLID_CONTROL:
        return ("skip",)
    flags = d["flags"]
    if flags & PKT_MIC_FAIL:
        return ("lost",)
    decrypted = build == "full" and bool(flags & PKT_ENCRYPTED) and bool(flags & PKT_DECRYPTED)
    if flags & PKT_ENCRYPTED and not decrypted:
        return ("skip",)
    plain = max(d["length"] - 4, 0) if decrypted else d["length"]
    if flags & (PKT_RETRANSMIT | PKT_OUTSIDE) or plain == 0:
        return ("skip",)
    return ("push", llid, plain, decrypted)


# ----------------------------------------------------------------------------
# Stimulus with the model fed in step
# ----------------------------------------------------------------------------
class Script:
    def __init__(self, build, rng):
        self.build = build
        self.slots = BUILDS[build][1]
        self.rng = rng
        self.lines = []
        self.model = l2cap.Reassembly()
        self.packets = []            # (desc value, words)
        self.expected = []           # (packet index, record words)
        self.free = []               # expected free pages at each F
        self.ts = 1 << 36
        self.counters = {}

    def _records(self, slot, direction, events):
        out = []
        for event in events:
            if event["kind"] == "sdu":
                record = records.l2cap_sdu(slot, direction, event["decrypted"], event["sdu"],
                                           event["first_counter"], event["last_counter"],
                                           event["fragments"], event["ts"], 0)
            else:
                record = records.l2cap_frag(slot, direction, event["decrypted"], event["reason"],
                                            event["length"], event["cid"], event["offset"],
                                            event["data"], event["ts"], 0)
            out.append(record.words)
        return out

    def packet(self, slot, direction, llid, payload, flags=0, crc_ok=True, mic=False):
        """One PDU; payload is what passes, MIC included when mic is set."""
        self.ts += int(self.rng.integers(1000, 50000))
        key = (slot, direction)
        counter = self.counters.get(key, int(self.rng.integers(0, 65536)))
        self.counters[key] = (counter + 1) & 0xFFFF
        header_byte = (llid & 3) | (int(self.rng.integers(0, 64)) << 2)
        if mic:
            payload = bytes(payload) + bytes(self.rng.integers(0, 256, 4, dtype=np.uint8))
        payload = bytes(payload)
        fields = {
            "rx": int(self.rng.integers(0, 2)), "bin": int(self.rng.integers(2, 42)),
            "chan": int(self.rng.integers(0, 37)), "aa": int(self.rng.integers(0, 1 << 32)),
            "table_hit": 1, "table_slot": slot & 0x7F, "ts": self.ts,
            "header": header_byte | (len(payload) << 8), "length": len(payload),
            "crc": int(self.rng.integers(0, 1 << 24)), "crc_ok": int(crc_ok),
            "rssi": int(self.rng.integers(0, 256)), "rx_seen": int(self.rng.integers(1, 4)),
            "rssi_a": int(self.rng.integers(0, 256)), "rssi_b": int(self.rng.integers(0, 256)),
            "slot": slot, "event_counter": counter, "dir": direction, "flags": flags,
        }
        words = pdu_words(header_byte, payload)
        value = pack_desc(fields)
        self.lines.append("P %x %d" % (value, len(words)))
        self.lines += ["%08x" % w for w in words]
        index = len(self.packets)
        self.packets.append((value, words, fields))

        decision = screen(self.build, self.slots, fields)
        events = []
        if decision[0] == "lost":
            events = self.model.lost(slot, direction)
        elif decision[0] == "push":
            _, kind, plain, decrypted = decision
            events = self.model.push(slot, direction, kind, payload[:plain], counter, self.ts,
                                     decrypted)
        for words in self._records(slot, direction, events):
            self.expected.append((index, words))

    def sdu(self, slot, direction, length, sizes, cid=0x0040, flags=0, mic=False):
        """An SDU of basic-header length `length`, cut into PDU payloads of `sizes`."""
        info = bytes(self.rng.integers(0, 256, length, dtype=np.uint8))
        data = length.to_bytes(2, "little") + cid.to_bytes(2, "little") + info
        position = 0
        for k, size in enumerate(sizes):
            self.packet(slot, direction, link.LLID_START if k == 0 else link.LLID_CONTINUE,
                        data[position:position + size], flags, mic=mic)
            position += size
        return data

    def release(self, slot):
        self.lines.append("L %d" % slot)
        self.model.release_slot(slot)

    def check_free(self):
        self.lines.append("F")
        self.free.append(self.model.free_pages)

    def reset(self):
        self.check_free()
        self.lines.append("Z")
        self.model = l2cap.Reassembly()

    def text(self):
        return "\n".join(self.lines) + "\n"


def cut(total, largest):
    sizes = []
    while total > 0:
        sizes.append(min(total, largest))
        total -= sizes[-1]
    return sizes


# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------
def scene_fragments(script):
    """SDUs from fragments, in one PDU, and with an empty start."""
    script.sdu(0, 1, 600, [251, 251, 102])
    script.sdu(0, 2, 20, [24])
    script.sdu(1, 1, 300, [4, 100, 200])
    script.sdu(1, 2, 0, [4])
    script.sdu(2, 1, 256, [4, 200, 56])
    script.check_free()


def scene_over_cap(script):
    """An SDU above the cap passes as fragments with reason 0."""
    script.sdu(3, 1, 1025, cut(1029, 251))
    script.sdu(3, 2, 5000, cut(1004, 251))
    script.packet(3, 2, link.LLID_START, (10).to_bytes(2, "little") + b"\x40\x00" + bytes(10))
    script.check_free()


def scene_longest(script):
    """An SDU at the cap gives the longest record, 262 words."""
    script.sdu(4, 1, 1024, cut(1028, 251))
    script.sdu(4, 2, 1024, [24, 251, 251, 251, 251])
    script.packet(4, 1, link.LLID_CONTROL, bytes(6))
    script.check_free()


def scene_broken(script):
    """CRC failure, MIC_FAIL, overrun, restart, orphans and a short start."""
    data = script.sdu(5, 1, 700, [251, 100])
    script.packet(5, 1, link.LLID_CONTINUE, bytes(40), crc_ok=False)
    script.packet(5, 1, link.LLID_CONTINUE, data[351:400])
    script.sdu(5, 2, 500, [200, 100])
    script.packet(5, 2, link.LLID_CONTINUE, bytes(30), flags=PKT_MIC_FAIL)
    script.sdu(6, 1, 300, [150])
    script.packet(6, 1, link.LLID_CONTINUE, bytes(200))
    script.sdu(6, 2, 400, [250])
    script.sdu(6, 2, 30, [34])
    script.sdu(7, 1, 400, [100])
    script.packet(7, 1, link.LLID_START, b"\x01\x02")
    script.packet(7, 2, link.LLID_START, (3).to_bytes(2, "little") + b"\x40\x00" + bytes(9))
    script.sdu(8, 1, 400, [100, 100])
    script.packet(8, 1, link.LLID_CONTROL, bytes(6))
    script.packet(8, 1, link.LLID_CONTINUE, bytes(50), flags=PKT_RETRANSMIT)
    script.packet(8, 1, link.LLID_CONTINUE, bytes(50), flags=PKT_OUTSIDE)
    script.packet(8, 1, link.LLID_CONTINUE, b"")
    script.packet(8, 1, link.LLID_CONTINUE, bytes(204))
    script.packet(8, 0, link.LLID_CONTINUE, bytes(20), crc_ok=False)
    script.packet(127, 0, link.LLID_START, bytes(20))
    script.packet(9, 1, 0, bytes(30))
    script.check_free()


def scene_release(script):
    """Releases free both directions' pages; later fragments are orphans."""
    script.sdu(10, 1, 900, [251, 251, 251])
    script.sdu(10, 2, 600, [251, 251])
    script.sdu(11, 1, 800, [251])
    script.check_free()
    script.release(10)
    script.check_free()
    script.packet(10, 1, link.LLID_CONTINUE, bytes(100))
    for slot in (11, 12, 13):
        script.release(slot)
    script.check_free()
    script.sdu(11, 1, 100, [50, 54])
    script.check_free()


def scene_encrypted(script):
    """Encrypted PDUs: decrypted ones are reassembled in the full build only."""
    script.sdu(14, 1, 400, [247, 157], flags=PKT_ENCRYPTED | PKT_DECRYPTED, mic=True)
    script.sdu(14, 2, 400, [247, 157], flags=PKT_ENCRYPTED, mic=True)
    script.sdu(15, 1, 500, [251])
    script.sdu(15, 1, 300, [247, 57], flags=PKT_ENCRYPTED, mic=True)
    script.packet(15, 1, link.LLID_CONTINUE, bytes(100), flags=PKT_ENCRYPTED, crc_ok=False)
    script.packet(15, 2, link.LLID_START, bytes(4), flags=PKT_ENCRYPTED | PKT_DECRYPTED, mic=True)
    script.check_free()


def fill(script, slots, pages_each, length=1024):
    """Open one SDU per context holding pages_each pages."""
    for slot in slots:
        for direction in (1, 2):
            stored = 256 * (pages_each - 1) + 100
            script.sdu(slot, direction, length, cut(stored + 4, 251))


def scene_pool(script):
    """Every page in use, then two contexts competing for the last one."""
    fill(script, range(min(script.slots, 48)), 4)
    script.check_free()
    if script.build == "full":
        return
    script.sdu(50, 1, 1000, [251])
    script.sdu(50, 2, 100, [4, 60])
    script.release(0)
    script.check_free()
    fill(script, [51], 3)
    script.sdu(53, 1, 300, [200])
    script.check_free()
    script.packet(51, 1, link.LLID_CONTINUE, bytes(251))
    script.packet(51, 2, link.LLID_CONTINUE, bytes(251))
    script.check_free()
    script.packet(51, 2, link.LLID_CONTINUE, bytes(100))
    script.packet(51, 1, link.LLID_CONTINUE, bytes(161))
    script.release(51)
    script.release(53)
    script.check_free()


def scene_random(script):
    rng = script.rng
    slots = [int(s) for s in rng.choice(script.slots, 8, replace=False)]
    script.lines.append("S 1")
    script.lines.append("G 1")
    for _ in range(900):
        slot = slots[int(rng.integers(0, len(slots)))]
        direction = int(rng.integers(1, 3))
        choice = rng.random()
        if choice < 0.02:
            script.release(slot)
            continue
        llid = [link.LLID_START, link.LLID_CONTINUE, link.LLID_CONTROL, 0][
            int(rng.choice(4, p=[0.3, 0.6, 0.07, 0.03]))]
        size = int(rng.integers(0, 252))
        payload = bytearray(rng.integers(0, 256, size, dtype=np.uint8))
        if llid == link.LLID_START and size >= 4:
            length = int(rng.choice([rng.integers(0, 300), rng.integers(0, 1100),
                                     rng.integers(0, 3000)]))
            payload[0:2] = length.to_bytes(2, "little")
        flags = 0
        mic = False
        if rng.random() < 0.2:
            flags |= PKT_ENCRYPTED
            mic = size <= 247
            if rng.random() < 0.7:
                flags |= PKT_DECRYPTED
            if not mic:
                flags &= ~PKT_DECRYPTED
        for bit in (PKT_RETRANSMIT, PKT_OUTSIDE, PKT_MIC_FAIL):
            if rng.random() < 0.03:
                flags |= bit
        crc_ok = rng.random() > 0.05
        if rng.random() < 0.02:
            direction = 0
        script.packet(slot, direction, llid, bytes(payload), flags, crc_ok, mic)
    script.check_free()
    script.lines.append("S 0")
    script.lines.append("G 0")


def scene_reset(script):
    """A reset clears every context and the pool; input waits for its end."""
    script.sdu(20, 1, 900, [251, 251])
    script.sdu(21, 2, 300, [100])
    script.reset()
    script.packet(20, 1, link.LLID_CONTINUE, bytes(100))
    script.sdu(21, 2, 50, [54])
    script.check_free()


SCENES = [("fragments", scene_fragments), ("over_cap", scene_over_cap),
          ("longest", scene_longest), ("broken", scene_broken), ("release", scene_release),
          ("encrypted", scene_encrypted), ("pool", scene_pool), ("random", scene_random),
          ("reset", scene_reset)]


# ----------------------------------------------------------------------------
# Run and compare
# ----------------------------------------------------------------------------
def build(name):
    code, slots = BUILDS[name]
    directory = os.path.join(BUILD_ROOT, name)
    os.makedirs(directory, exist_ok=True)
    cmd = ["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--top-module", "tb_l2cap", f"-GBUILD_CODE={code}", f"-GSLOTS={slots}",
           "-Mdir", directory, "-o", "tb_l2cap"] + [os.path.join(ROOT, s) for s in SOURCES]
    result = subprocess.run(cmd, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
        return None
    return os.path.join(directory, "tb_l2cap")


def run_rtl(binary, name, text):
    directory = os.path.dirname(binary)
    stim = os.path.join(directory, name + ".stim")
    log = os.path.join(directory, name + ".log")
    with open(stim, "w") as out:
        out.write(text)
    result = subprocess.run([binary, "+stim=" + stim, "+out=" + log], capture_output=True,
                            text=True, timeout=300)
    if result.returncode != 0:
        raise RuntimeError("simulation failed: " + result.stdout[-2000:] + result.stderr[-2000:])
    out = {"descs": [], "words": [], "records": [], "offered": [], "free": [], "errors": [],
           "accepted": [], "ended": False}
    payload, record = [], []
    with open(log) as lines:
        for line in lines:
            parts = line.split()
            if parts[0] == "I":
                out["accepted"].append(int(parts[1]))
            elif parts[0] == "O":
                out["descs"].append(int(parts[1], 16))
            elif parts[0] == "Y":
                payload.append(int(parts[1], 16))
                if parts[2] == "1":
                    out["words"].append(payload)
                    payload = []
            elif parts[0] == "Q":
                out["offered"].append(int(parts[1]))
            elif parts[0] == "R":
                record.append(int(parts[1], 16))
                if parts[2] == "1":
                    out["records"].append(record)
                    record = []
            elif parts[0] == "F":
                out["free"].append(int(parts[1]))
            elif parts[0] == "X":
                out["errors"].append(line.strip())
            elif parts[0] == "E":
                out["ended"] = True
    return out


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print("PASS %s" % name)
        else:
            self.failed += 1
            print("FAIL %s %s" % (name, detail))


def first_difference(expected, got):
    for k, (e, g) in enumerate(zip(expected, got)):
        if e != g:
            words = [j for j, (a, b) in enumerate(zip(e, g)) if a != b][:4]
            return "record %d: lengths %d/%d, words %s" % (k, len(e), len(g), words)
    return "counts %d/%d" % (len(expected), len(got))


def compare(checks, label, script, out, bad):
    expected = [words for _, words in script.expected]
    owners = [index for index, _ in script.expected]
    free = list(script.free)
    if bad:
        expected = [words[:-1] + [words[-1] ^ 0x100] for words in expected] + [[0]]
        free = [count + 1 for count in free]
    checks.check(label + ": simulation ended", out["ended"] and not out["errors"],
                 " ".join(out["errors"][:3]))
    checks.check(label + ": descriptors unchanged",
                 out["descs"] == [value for value, _, _ in script.packets] and not bad,
                 "%d of %d" % (len(out["descs"]), len(script.packets)))
    checks.check(label + ": payload unchanged",
                 out["words"] == [words for _, words, _ in script.packets] and not bad)
    checks.check(label + ": records", out["records"] == expected,
                 first_difference(expected, out["records"]))
    checks.check(label + ": record after its descriptor",
                 out["offered"] == [index + 1 for index in owners] and not bad,
                 "first offered %s, owners %s" % (out["offered"][:5],
                                                  [i + 1 for i in owners[:5]]))
    checks.check(label + ": free pages", out["free"] == free,
                 "rtl %s model %s" % (out["free"], free))
    return expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true",
                        help="perturb the model side so that every check must fail")
    parser.add_argument("--build", choices=list(BUILDS), nargs="*", default=list(BUILDS))
    args = parser.parse_args()

    checks = Checks()
    for name in args.build:
        binary = build(name)
        checks.check("%s: testbench builds" % name, binary is not None)
        if binary is None:
            continue
        for index, (scene_name, scene) in enumerate(SCENES):
            script = Script(name, np.random.default_rng(200 + index))
            scene(script)
            label = "%s %s" % (name, scene_name)
            out = run_rtl(binary, scene_name, script.text())
            expected = compare(checks, label, script, out, args.bad)
            if scene_name == "longest" and not args.bad:
                checks.check(label + ": 262-word record",
                             any(len(r) == 262 for r in out["records"])
                             and max(len(r) for r in expected) == 262)
                spacing = [b - a for a, b in zip(out["accepted"], out["accepted"][1:])]
                print("INFO %s: descriptors accepted at most %d cycles apart"
                      % (label, max(spacing)))
            if scene_name == "pool" and name == "export" and not args.bad:
                reasons = [(r[3] >> 16) & 0xF for r in out["records"] if r[0] >> 24 == 0x11]
                checks.check(label + ": pool empty met", script.free[0] == 0 and 1 in reasons)
            if scene_name == "encrypted" and name == "export" and not args.bad:
                owners = [script.packets[i][2] for i, _ in script.expected]
                checks.check(label + ": encrypted PDUs leave no record but a break",
                             all(not (f["flags"] & PKT_ENCRYPTED) or not f["crc_ok"]
                                 for f in owners)
                             and any(not f["crc_ok"] for f in owners))
    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

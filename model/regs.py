# ============================================================================
# regs.py
# Host register writes for keys and the trigger engine
# ============================================================================

HOST_READ = 1
HOST_WRITE = 2

BASE_CCM = 0x1400
BASE_L2CAP = 0x1500
BASE_TRIGGER = 0x1600
BLOCK_SPAN = 0x100
DOMAINS = 3

# ----------------------------------------------------------------------------
# CCM block
# ----------------------------------------------------------------------------
CCM_KEY0 = BASE_CCM + 0x00
CCM_TAG0 = BASE_CCM + 0x10
CCM_KEY_CMD = BASE_CCM + 0x20

KIND_LTK_LEGACY = 0
KIND_LTK_PAIR = 1
KIND_IRK = 2

# ----------------------------------------------------------------------------
# TRIG block
# ----------------------------------------------------------------------------
TRIG_CTRL = BASE_TRIGGER + 0x00
TRIG_PRE_TIME = BASE_TRIGGER + 0x08
TRIG_POST_TIME = BASE_TRIGGER + 0x0C
TRIG_RULE = BASE_TRIGGER + 0x40
TRIG_RULE_SPAN = 0x20
TRIG_RULES = 4

TRIG_GATE = 1 << 0
TRIG_ARM = 1 << 1
TRIG_REARM = 1 << 2

PRE_TIME_RESET = 10_000
POST_TIME_RESET = 1_000_000

FIRST_COMMAND_NS = 1000
COMMAND_SPACING_NS = 400


def _words128(value):
    return [(value >> (32 * k)) & 0xFFFFFFFF for k in range(4)]


def _address_words(address, random):
    return [address & 0xFFFFFFFF, ((address >> 32) & 0xFFFF) | (random << 16)]


def key_writes(keys):
    writes = []
    counts = {"ltk": 0, "irk": 0}
    for key in keys:
        value = key["key"] if isinstance(key["key"], int) else int(key["key"], 16)
        if key["kind"] == "ltk_legacy":
            kind = KIND_LTK_LEGACY
            tag = [key["rand"] & 0xFFFFFFFF, key["rand"] >> 32, key["ediv"], 0]
        elif key["kind"] == "ltk_identity":
            kind = KIND_LTK_PAIR
            tag = _address_words(key["central"], key["central_random"]) \
                + _address_words(key["peripheral"], key["peripheral_random"])
        else:
            kind = KIND_IRK
            tag = _address_words(key["identity"], key["identity_random"]) + [0, 0]
        group = "irk" if kind == KIND_IRK else "ltk"
        index = counts[group]
        counts[group] += 1
        for k, word in enumerate(_words128(value)):
            writes.append((CCM_KEY0 + 4 * k, word))
        for k, word in enumerate(tag):
            writes.append((CCM_TAG0 + 4 * k, word))
        writes.append((CCM_KEY_CMD, index | (kind << 8)))
    return writes


def trigger_writes(trigger):
    if not trigger:
        return []
    writes = [(TRIG_PRE_TIME, trigger.get("pre_us", PRE_TIME_RESET)),
              (TRIG_POST_TIME, trigger.get("post_us", POST_TIME_RESET))]
    for k, rule in enumerate(trigger.get("rules", [])[:TRIG_RULES]):
        base = TRIG_RULE + TRIG_RULE_SPAN * k
        control = 1 | (rule.get("crc", 0) << 1) | (rule.get("chain", 0) << 2) \
            | (rule.get("direction", 0) << 4) | (rule.get("offset", 0) << 8) \
            | (rule.get("count", 1) << 16)
        channels = int(rule.get("channels", "ffffffffff"), 16)
        writes += [(base + 0x00, control),
                   (base + 0x04, int(rule.get("aa", "0"), 16)),
                   (base + 0x08, int(rule.get("aa_mask", "0"), 16)),
                   (base + 0x0C, int(rule.get("data", "0"), 16)),
                   (base + 0x10, int(rule.get("data_mask", "0"), 16)),
                   (base + 0x14, channels & 0xFFFFFFFF),
                   (base + 0x18, channels >> 32)]
    control = (TRIG_GATE if trigger.get("gate", True) else 0) \
        | (TRIG_REARM if trigger.get("rearm", False) else 0)
    writes.append((TRIG_CTRL, control | TRIG_ARM))
    return writes


def _timed(writes, first):
    return [(first + COMMAND_SPACING_NS * k, HOST_WRITE, address, data)
            for k, (address, data) in enumerate(writes)]


def host_commands(keys, trigger):
    return _timed(key_writes(keys) + trigger_writes(trigger), FIRST_COMMAND_NS)


def unmapped(address, build, planned=False):
    """True when no unit decodes the address, so the command ends with an error."""
    if address >> 12 >= DOMAINS:
        return True
    if BASE_L2CAP <= address < BASE_L2CAP + BLOCK_SPAN:
        return True
    if planned:
        if build == "full":
            return BASE_TRIGGER <= address < BASE_TRIGGER + BLOCK_SPAN
        return BASE_CCM <= address < BASE_CCM + BLOCK_SPAN
    return BASE_CCM <= address < BASE_TRIGGER + BLOCK_SPAN


# ----------------------------------------------------------------------------
# Decoding, as the reference sees the host file
# ----------------------------------------------------------------------------
def decode_keys(commands):
    registers = {}
    keys = [None] * 96
    for _, op, address, data in commands:
        if op != HOST_WRITE:
            continue
        registers[address] = data
        if address != CCM_KEY_CMD:
            continue
        value = sum(registers.get(CCM_KEY0 + 4 * k, 0) << (32 * k) for k in range(4))
        tag = [registers.get(CCM_TAG0 + 4 * k, 0) for k in range(4)]
        index = data & 0x3F
        kind = (data >> 8) & 3
        delete = (data >> 12) & 1
        for k in range(4):
            registers[CCM_KEY0 + 4 * k] = 0
        if kind == 3 or (kind == KIND_IRK and index > 31):
            continue
        slot = (64 + index) if kind == KIND_IRK else index
        if delete:
            keys[slot] = None
        elif kind == KIND_LTK_LEGACY:
            keys[slot] = {"kind": "ltk_legacy", "key": value, "rand": tag[0] | (tag[1] << 32),
                          "ediv": tag[2] & 0xFFFF}
        elif kind == KIND_LTK_PAIR:
            keys[slot] = {"kind": "ltk_identity", "key": value,
                          "central": tag[0] | ((tag[1] & 0xFFFF) << 32),
                          "central_random": (tag[1] >> 16) & 1,
                          "peripheral": tag[2] | ((tag[3] & 0xFFFF) << 32),
                          "peripheral_random": (tag[3] >> 16) & 1}
        else:
            keys[slot] = {"kind": "irk", "key": value, "identity": tag[0] | ((tag[1] & 0xFFFF) << 32),
                          "identity_random": (tag[1] >> 16) & 1}
    return [k for k in keys if k is not None]


def decode_trigger(commands):
    registers = {TRIG_PRE_TIME: PRE_TIME_RESET, TRIG_POST_TIME: POST_TIME_RESET}
    armed = False
    for _, op, address, data in commands:
        if op == HOST_WRITE and BASE_TRIGGER <= address < BASE_TRIGGER + BLOCK_SPAN:
            registers[address] = data
            if address == TRIG_CTRL and data & TRIG_ARM:
                armed = True
    control = registers.get(TRIG_CTRL, 0)
    rules = []
    for k in range(TRIG_RULES):
        base = TRIG_RULE + TRIG_RULE_SPAN * k
        rule_control = registers.get(base, 0)
        if not rule_control & 1:
            continue
        channels = registers.get(base + 0x14, 0xFFFFFFFF) | (registers.get(base + 0x18, 0xFF) << 32)
        rules.append({"index": k, "crc": (rule_control >> 1) & 1, "chain": (rule_control >> 2) & 1,
                      "direction": (rule_control >> 4) & 3, "offset": (rule_control >> 8) & 0xFF,
                      "count": max(1, rule_control >> 16),
                      "aa": registers.get(base + 0x04, 0), "aa_mask": registers.get(base + 0x08, 0),
                      "data": registers.get(base + 0x0C, 0),
                      "data_mask": registers.get(base + 0x10, 0), "channels": channels})
    return {"gate": bool(control & TRIG_GATE), "armed": armed, "rearm": bool(control & TRIG_REARM),
            "pre": registers[TRIG_PRE_TIME], "post": registers[TRIG_POST_TIME], "rules": rules}

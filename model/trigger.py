# ============================================================================
# trigger.py
# Export build match-and-trigger capture gate
# ============================================================================

from collections import deque

from . import records

PRE_BUFFER_WORDS = 3072              # 12 KB
SAMPLES_PER_US = 88
FORCED = 7


class Trigger:
    def __init__(self, config):
        config = config or {}
        self.gate = bool(config.get("gate"))
        self.rearm = bool(config.get("rearm"))
        self.pre = config.get("pre", 10_000) * SAMPLES_PER_US
        self.post = config.get("post", 1_000_000) * SAMPLES_PER_US
        self.rules = config.get("rules", [])
        self.state = "armed" if config.get("armed") else "idle"
        self.buffer = deque()
        self.words = 0
        self.full = False
        self.discarded = 0
        self.fired = 0
        self.fire_time = 0
        self.fire_lag = 0
        self.lags = {}
        self._arm()

    def _arm(self):
        self.matches = {rule["index"]: 0 for rule in self.rules}
        self.rule_fired = {rule["index"]: False for rule in self.rules}

    # ------------------------------------------------------------------------
    # Rules
    # ------------------------------------------------------------------------
    # A rule whose enabled successor is chained to it arms that successor
    # instead of firing, so a chain fires on its last rule
    def _ends_chain(self, index):
        return not any(rule["index"] == index + 1 and rule["chain"] for rule in self.rules)

    def match(self, packet):
        pdu = bytes(packet.pdu[:2 + packet.length])
        fired = None
        for rule in self.rules:
            index = rule["index"]
            if self.rule_fired[index]:
                continue
            if rule["chain"] and index > 0 and not self.rule_fired.get(index - 1, False):
                continue
            if rule["crc"] and not packet.crc_ok:
                continue
            if rule["direction"] and packet.dir != rule["direction"]:
                continue
            if not (rule["channels"] >> packet.chan) & 1:
                continue
            if (packet.aa ^ rule["aa"]) & rule["aa_mask"]:
                continue
            window = (pdu[rule["offset"]:rule["offset"] + 4] + bytes(4))[:4]
            if (int.from_bytes(window, "little") ^ rule["data"]) & rule["data_mask"]:
                continue
            self.matches[index] += 1
            if self.matches[index] >= rule["count"] and not self.rule_fired[index]:
                self.rule_fired[index] = True
                if fired is None and self._ends_chain(index):
                    fired = index
        return fired

    # ------------------------------------------------------------------------
    # Gate
    #   Records arrive in the order the core completes them, and the times
    #   are their emission times in samples.
    # ------------------------------------------------------------------------
    def _discard_head(self):
        record = self.buffer.popleft()
        self.lags.pop(id(record), None)
        self.words -= len(record.words)
        self.discarded += 1

    # Packet emission times lie on the frame grid, so two items can tie at
    # the POST_TIME or PRE_TIME boundary. The lag (clocks after the emission
    # time) then decides, as the completion times do in the RTL. It changes
    # no decision between emission times that differ.
    def offer(self, record, packet=None, lag=0):
        if not self.gate:
            return [record]
        now = record.emit
        if self.state == "post":
            if (now, lag) <= (self.fire_time + self.post, self.fire_lag):
                return [record]
            self.state = "armed" if self.rearm else "idle"
            if self.rearm:
                self._arm()
        if self.state == "idle":
            self.discarded += 1
            return []

        self.buffer.append(record)
        self.words += len(record.words)
        if lag:
            self.lags[id(record)] = lag
        while self.buffer:
            head = self.buffer[0]
            if (head.emit, self.lags.get(id(head), 0)) >= (now - self.pre, lag):
                break
            self._discard_head()
        while self.words > PRE_BUFFER_WORDS:
            self._discard_head()
            self.full = True
        if packet is None:
            return []
        rule = self.match(packet)
        if rule is None:
            return []
        self.fired += 1
        out = [records.trigger(rule, self.full, len(self.buffer), self.discarded, packet.ts, now)]
        out += list(self.buffer)
        self.buffer.clear()
        self.lags.clear()
        self.words = 0
        self.full = False
        self.discarded = 0
        self.state = "post"
        self.fire_time = now
        self.fire_lag = lag
        return out

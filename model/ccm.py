# ============================================================================
# ccm.py
# Key store, address resolution and packet decryption
# ============================================================================

from . import crypto

SEARCH_LIMIT = 4096
SEARCH_SPACING = 500 * 88            # one new PDU per 500 us per direction
EXHAUSTED_LIMIT = 3


class KeyStore:
    def __init__(self, keys):
        self.legacy = []
        self.identity = []
        self.irks = []
        for key in keys:
            value = key["key"] if isinstance(key["key"], int) else int(key["key"], 16)
            if key["kind"] == "ltk_legacy":
                self.legacy.append(((key["ediv"], key["rand"]), value))
            elif key["kind"] == "ltk_identity":
                pair = ((key["central"], key["central_random"]),
                        (key["peripheral"], key["peripheral_random"]))
                self.identity.append((pair, value))
            elif key["kind"] == "irk":
                self.irks.append((value, key["identity"], key["identity_random"]))

    def resolve(self, address, random):
        if random and crypto.is_resolvable(address):
            for irk, identity, identity_random in self.irks:
                if crypto.resolves(irk, address):
                    return identity, identity_random
        return address, random

    def long_term_key(self, ediv, rand, central, peripheral):
        if ediv or rand:
            for tag, value in self.legacy:
                if tag == (ediv, rand):
                    return value
        for pair, value in self.identity:
            if pair in ((central, peripheral), (peripheral, central)):
                return value
        return None


# ----------------------------------------------------------------------------
# Per-connection decryption
#   A new PDU that fails at the expected counter starts a search over the
#   counters that the missed airtime allows. Start fragments and control PDUs
#   are screened on their first block in the RTL, continuation fragments get
#   the full MIC check, so every kind is searched. A match clears the
#   direction's count of exhausted searches. A PDU that fails at the expected
#   counter is first tried at the one before, because the follower labels a
#   retransmission only when it can trust the SN.
# ----------------------------------------------------------------------------
class Direction:
    def __init__(self, ts=None):
        self.next = 0
        self.last_match = ts
        self.exhausted = 0


class Session:
    def __init__(self, sk, iv, ts=None):
        self.cipher = crypto.Ccm(sk, iv)
        self.directions = {1: Direction(ts), 2: Direction(ts)}
        self.searches = 0
        self.found = 0

    def restart(self, ts=None):
        self.directions = {1: Direction(ts), 2: Direction(ts)}

    def _try(self, counter, direction, packet):
        if counter < 0:
            return None
        body = packet.pdu[2:2 + packet.length]
        return self.cipher.decrypt(counter, 1 if direction == 1 else 0, packet.pdu[0], body)

    def _bound(self, state, ts):
        if state.last_match is None:
            return 1
        return max(1, min(SEARCH_LIMIT, -(-(ts - state.last_match) // SEARCH_SPACING)))

    def _search(self, state, direction, packet):
        self.searches += 1
        for counter in range(state.next + 1, state.next + 1 + self._bound(state, packet.ts)):
            plain = self._try(counter, direction, packet)
            if plain is not None:
                self.found += 1
                return counter, plain
        state.exhausted += 1
        return None, None

    def offer(self, direction, packet, retransmit):
        """Completed (packet, plaintext or None) pairs, in order."""
        state = self.directions[direction]
        if retransmit:
            return [(packet, self._try(state.next - 1, direction, packet))]
        counter, plain = state.next, self._try(state.next, direction, packet)
        if plain is None:
            # A retransmission whose SN the follower could not trust
            again = self._try(state.next - 1, direction, packet)
            if again is not None:
                return [(packet, again)]
        if plain is None and state.exhausted < EXHAUSTED_LIMIT:
            counter, plain = self._search(state, direction, packet)
        if plain is None:
            return [(packet, None)]
        state.next = counter + 1
        state.last_match = packet.ts
        state.exhausted = 0
        return [(packet, plain)]

    def flush(self):
        return []

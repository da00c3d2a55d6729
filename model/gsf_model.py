# Snoop filter reference model

import copy
from dataclasses import dataclass, field

# Host opcodes
RD_S = 0
RD_E = 1
RD_NC = 2
WR_WB = 3
WR_NC = 4
EVICT = 5

# Device opcodes
DRD = 0
DWR = 1

# Snoop and response opcodes
BISNP_DATA = 0
BISNP_INV = 1
BISNP_INV_BLK = 2

# Line states and grants
I = 0
S = 1
E = 2
GRANT_NONE = 0
GRANT_S = 1
GRANT_E = 2

# Ports
HOST = 0
DEVICE = 1

# Register addresses
REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_UE_COUNT = 0x03
REG_UE_LOG = 0x04
REG_DROP_COUNT = 0x05
REG_RECALL_COUNT = 0x06
REG_MERGE_COUNT = 0x07
REG_SPLIT_COUNT = 0x08
REG_RETRY_COUNT = 0x09
REG_CORE_RESETS = 0x0A

ID_VALUE = 0x47534601
CONTROL_RESET = 0x1F

# Ring response status
STATUS_OK = 0
STATUS_BAD_ADDRESS = 2

# Step kinds of a stimulus word
KIND_END = 0
KIND_HOST = 1
KIND_DEVICE = 2
KIND_REGISTER = 3

MASK32 = (1 << 32) - 1
BISNP_TAG_MASK = 0xFFF << 4


def address_field(address, high, low):
    return (address >> (low - 6)) & ((1 << (high - low + 1)) - 1)


def bank_of(address):
    return address_field(address, 9, 8) ^ address_field(address, 19, 18) ^ address_field(address, 27, 26)


def set_of(address):
    return address_field(address, 17, 10)


def bank_tag_of(address):
    return address_field(address, 34, 18)


def line_of(address):
    return address_field(address, 7, 6)


def region_index_of(address):
    return address_field(address, 19, 12)


def region_tag_of(address):
    return address_field(address, 34, 20)


def sector_in_region(address):
    return address_field(address, 11, 8)


def sector_address(bank, set_index, tag):
    low_bank = bank ^ (tag & 3) ^ ((tag >> 8) & 3)
    return (tag << 12) | (set_index << 4) | (low_bank << 2)


def region_sector_address(region, sector):
    return (region << 6) | (sector << 2)


def parity_pair(word, width):
    even = 0
    odd = 0
    for bit in range(0, width, 2):
        even ^= (word >> bit) & 1
    for bit in range(1, width, 2):
        odd ^= (word >> bit) & 1
    return even | (odd << 1)


def hosts_in(vector):
    return [host for host in range(4) if (vector >> host) & 1]


@dataclass
class BankEntry:
    tag: int = 0
    states: list = field(default_factory=lambda: [I, I, I, I])
    sharers: int = 0
    nru: int = 0

    @property
    def valid(self):
        return any(state != I for state in self.states)

    @property
    def owner(self):
        hosts = hosts_in(self.sharers)
        if len(hosts) == 1:
            return hosts[0]
        return None

    def fields(self):
        return (self.tag, tuple(self.states), self.sharers)

    def complete_for(self):
        first = self.states[0]
        if first == I or any(state != first for state in self.states):
            return None
        if self.owner is None:
            return None
        return (self.owner, first)


def pack_entry(entry):
    word = entry.tag & 0x1FFFF
    for line, state in enumerate(entry.states):
        word |= state << (17 + 2 * line)
    word |= entry.sharers << 25
    word |= entry.nru << 29
    return word | (parity_pair(word, 29) << 30)


def unpack_entry(word):
    states = [(word >> (17 + 2 * line)) & 3 for line in range(4)]
    return BankEntry(word & 0x1FFFF, states, (word >> 25) & 0xF, (word >> 29) & 1)


def entry_parity_ok(word):
    return parity_pair(word, 29) == (word >> 30) & 3


@dataclass
class RegionEntry:
    valid: int = 0
    tag: int = 0
    bitmap: int = 0
    owner: int = 0
    state: int = S


def pack_region(region):
    word = region.valid
    word |= region.tag << 1
    word |= region.bitmap << 16
    word |= region.owner << 32
    word |= (1 if region.state == E else 0) << 34
    return word | (parity_pair(word, 35) << 35)


def unpack_region(word):
    state = E if (word >> 34) & 1 else S
    return RegionEntry(word & 1, (word >> 1) & 0x7FFF, (word >> 16) & 0xFFFF, (word >> 32) & 3, state)


def region_parity_ok(word):
    return parity_pair(word, 35) == (word >> 35) & 3


@dataclass
class Request:
    port: int
    opcode: int
    host: int
    tag: int
    address: int
    meta: int

    @property
    def is_release(self):
        return self.port == HOST and self.opcode in (WR_WB, EVICT)


def decode_host_request(data):
    return Request(HOST, data & 7, (data >> 3) & 3, (data >> 5) & 0xFFFF, (data >> 21) & ((1 << 46) - 1), (data >> 67) & 0x1FFFFF)


def decode_device_request(data):
    return Request(DEVICE, data & 3, 0, (data >> 2) & 0xFFFF, (data >> 18) & ((1 << 46) - 1), (data >> 64) & 0xFF)


def encode_host_request(opcode, host, tag, address, meta=0):
    return opcode | (host << 3) | (tag << 5) | (address << 21) | (meta << 67)


def encode_device_request(opcode, tag, address, meta=0):
    return opcode | (tag << 2) | (address << 18) | (meta << 64)


@dataclass
class Snoop:
    opcode: int
    host: int
    address: int

    def word(self):
        return self.opcode | (self.host << 2) | (self.address << 16)


@dataclass
class Result:
    request: Request
    grant: int = GRANT_NONE
    address_error: bool = False
    uncorrectable: bool = False
    opcode_error: bool = False
    recalled: bool = False
    parked: bool = False
    retry: bool = False

    def word(self):
        request = self.request
        word = request.opcode | (request.host << 3) | (request.tag << 5) | (request.address << 21) | (request.meta << 67)
        word |= self.grant << 88
        word |= int(self.address_error) << 90
        word |= int(self.uncorrectable) << 91
        word |= int(self.opcode_error) << 92
        word |= int(self.recalled) << 93
        word |= int(self.parked) << 94
        word |= int(self.retry) << 95
        return word


@dataclass
class Outcome:
    result: int
    snoops: list

    def expect_word(self):
        word = self.result | (len(self.snoops) << 96)
        for position, snoop in enumerate(self.snoops):
            word |= (snoop & ~BISNP_TAG_MASK) << (104 + 72 * position)
        return word


@dataclass
class StreamCandidate:
    region: int
    owner: int
    state: int
    bitmap: int = 0


@dataclass
class Recall:
    opcode: int
    targets: int


@dataclass
class Decision:
    entry: BankEntry
    grant: int = GRANT_NONE


class SnoopFilter:
    """One slice, one request at a time.

    The hosts answer every BISnp and send nothing else, so a step's recalls
    finish within the step and the filter takes each snoop's own effect as
    if every snooped host answered. A disabled host is never snooped and is
    taken to hold nothing.
    """

    def __init__(self):
        self.core_resets = 0
        self.reset_seen = False
        self.epoch = 0
        self._clear_core()

    def _clear_core(self):
        self.ways = {}
        self.regions = {}
        self.control = CONTROL_RESET
        self.inject_pending = False
        self.inject_region_pending = False
        self.control_at_region_write = None
        self.split_at_recall = None
        self.control_at_replay = None
        self.ue_count = 0
        self.ue_log = 0
        self.drop_count = 0
        self.recall_count = 0
        self.merge_count = 0
        self.split_count = 0
        self.retry_count = 0
        self.victim_count = 0
        self.candidate = None
        self.snoops = []

    @property
    def host_enable(self):
        return self.control & 0xF

    @property
    def merge_enable(self):
        return bool((self.control >> 4) & 1)

    # Resets

    def core_reset(self):
        self.core_resets = (self.core_resets + 1) & 0xFF
        self.reset_seen = True
        self.epoch = self.core_resets & 3
        self._clear_core()

    def ring_reset(self):
        self.reset_seen = False

    def full_reset(self):
        self.__init__()

    # Registers

    def read_register(self, address):
        if address == REG_ID:
            return STATUS_OK, ID_VALUE
        if address == REG_CONTROL:
            return STATUS_OK, self.control
        if address == REG_STATUS:
            value = 1 | (int(self.reset_seen) << 1) | (self.epoch << 2)
            self.reset_seen = False
            return STATUS_OK, value
        counters = {
            REG_UE_COUNT: self.ue_count,
            REG_UE_LOG: self.ue_log,
            REG_DROP_COUNT: self.drop_count,
            REG_RECALL_COUNT: self.recall_count,
            REG_MERGE_COUNT: self.merge_count,
            REG_SPLIT_COUNT: self.split_count,
            REG_RETRY_COUNT: self.retry_count,
            REG_CORE_RESETS: self.core_resets,
        }
        if address in counters:
            return STATUS_OK, counters[address]
        return STATUS_BAD_ADDRESS, 0

    def write_register(self, address, data):
        if address != REG_CONTROL:
            return STATUS_BAD_ADDRESS

        # The parity injection bits are pulses, so they never read back as set
        self.control = data & 0x1F
        if (data >> 5) & 1:
            self.inject_pending = True
        if (data >> 6) & 1:
            self.inject_region_pending = True
        return STATUS_OK

    def control_at_next_region_write(self, data, same_cycle=False):
        """Perform a CONTROL write inside the next region entry write.

        A merge or split runs within one step here, so this places the write
        while it is in flight: before the cycle of its entry write, or in that
        cycle when same_cycle is set.
        """
        self.control_at_region_write = (data, same_cycle)

    def split_during_next_recall(self, address):
        """Split the sector of address out of its region while the next recall waits.

        A recall finishes within its step here, so this places the split of
        another request between the recall's BISnps and the replay of the
        request that made it.
        """
        self.split_at_recall = address

    def control_before_next_replay(self, data):
        """Write CONTROL between the next park and its replay.

        A recall or split finishes within its step here, so this places the
        write after the request has parked and before it replays.
        """
        self.control_at_replay = data

    def stray_response(self):
        # Every recall retires within its own step, so a BIRsp between steps finds no entry
        self.drop_count = min(self.drop_count + 1, MASK32)

    # Requests

    def host_request(self, data):
        return self._serve(decode_host_request(data))

    def device_request(self, data):
        return self._serve(decode_device_request(data))

    def step(self, word):
        kind = (word >> 92) & 0xF
        if kind == KIND_HOST:
            return self.host_request(word & ((1 << 88) - 1)).expect_word()
        if kind == KIND_DEVICE:
            return self.device_request(word & ((1 << 72) - 1)).expect_word()
        if kind == KIND_REGISTER:
            self.write_register(word & 0xFF, (word >> 8) & MASK32)
            return 0
        if kind == KIND_END:
            return None
        raise ValueError(f"unknown step kind {kind}")

    def _serve(self, request):
        self.snoops = []
        result = Result(request)

        # Check opcode and address
        if request.port == HOST:
            result.opcode_error = request.opcode > EVICT
        else:
            result.opcode_error = request.opcode > DWR
        result.address_error = not result.opcode_error and address_field(request.address, 51, 35) != 0

        # Serve enabled hosts and the device, and retry a disabled host
        error = result.opcode_error or result.address_error
        if not error and not self._enabled(request):
            self._retry(result)
        elif not error:
            self._lookup(request, result)

        # Start a merge once a result has been given
        self._merge_if_ready()
        return self._finish(result)

    def _enabled(self, request):
        return request.port == DEVICE or bool((self.host_enable >> request.host) & 1)

    def _retry(self, result):
        result.retry = True
        self.retry_count = (self.retry_count + 1) & MASK32

    def _finish(self, result):
        return Outcome(result.word(), [snoop.word() for snoop in self.snoops])

    def _lookup(self, request, result):
        address = request.address
        index = region_index_of(address)
        bank = bank_of(address)
        set_index = set_of(address)

        # Pass again after a split, which may itself have written the set
        while True:
            region_word = self.regions.get(index, 0)
            if not region_parity_ok(region_word):
                self._log_error(1 << 12 | index)
                result.uncorrectable = True
                return

            words = self._read_set(bank, set_index)
            for way, word in enumerate(words):
                if not entry_parity_ok(word):
                    self._log_error(way << 10 | bank << 8 | set_index)
                    result.uncorrectable = True
                    if not request.is_release:
                        self._drop_bad_way(bank, set_index, way, request, result)
                    return

            region = unpack_region(region_word)
            covered = region.valid and region.tag == region_tag_of(address) and (region.bitmap >> sector_in_region(address)) & 1
            if not covered:
                break
            if self._region_serves(request, region, result):
                return
            result.parked = True
            self._split(index, region, address)
            if self._replay_disabled(request, result):
                return

        self._bank_decision(request, result, bank, set_index)

    # Region summary

    def _region_serves(self, request, region, result):
        if request.port == DEVICE:
            return request.opcode == DRD and region.state == S
        if request.is_release:
            return True
        if request.host != region.owner:
            return False
        if request.opcode == RD_S:
            result.grant = GRANT_E if region.state == E else GRANT_S
            return True
        if request.opcode == RD_NC:
            return True
        if request.opcode == RD_E and region.state == E:
            result.grant = GRANT_E
            return True
        return False

    def _split(self, index, region, address):
        fill = BankEntry(bank_tag_of(address), [region.state] * 4, 1 << region.owner)
        self._allocate(bank_of(address), set_of(address), fill, None)

        region.bitmap &= ~(1 << sector_in_region(address))
        self._store_region(index, region)
        self.split_count = (self.split_count + 1) & MASK32

    def _replay_disabled(self, request, result):
        data, self.control_at_replay = self.control_at_replay, None
        if data is not None:
            self.write_register(REG_CONTROL, data)
        if self._enabled(request):
            return False
        self._retry(result)
        return True

    def _replay_finds_region_error(self, request):
        address, self.split_at_recall = self.split_at_recall, None
        if address is not None:
            index = region_index_of(address)
            region = unpack_region(self.regions.get(index, 0))
            assert self.covered(address), "the placed split needs a region sector"
            self._split(index, region, address)

        index = region_index_of(request.address)
        if region_parity_ok(self.regions.get(index, 0)):
            return False
        self._log_error(1 << 12 | index)
        return True

    def _store_region(self, index, region):
        # Write an emptied entry as zero
        word = pack_region(region) if region.bitmap else 0

        # Take a CONTROL write made while the merge or split was in flight
        deferred, self.control_at_region_write = self.control_at_region_write, None
        if deferred is not None and not deferred[1]:
            self.write_register(REG_CONTROL, deferred[0])

        # Store one word for both mirrors, with the armed error
        if self.inject_region_pending:
            word ^= 3 << 35
            self.inject_region_pending = False
        self.regions[index] = word

        # A CONTROL write in the cycle of the entry write arms the next one
        if deferred is not None and deferred[1]:
            self.write_register(REG_CONTROL, deferred[0])

    def _observe(self, address, entry):
        region = address >> 6
        bit = 1 << sector_in_region(address)
        complete = entry.complete_for()
        candidate = self.candidate

        # Restart the candidate on another region, owner or state
        if complete is not None:
            owner, state = complete
            if candidate is None or (candidate.region, candidate.owner, candidate.state) != (region, owner, state):
                candidate = StreamCandidate(region, owner, state)
                self.candidate = candidate
            candidate.bitmap |= bit
        elif candidate is not None and candidate.region == region:
            candidate.bitmap &= ~bit

    def _merge_if_ready(self):
        candidate = self.candidate
        if candidate is None or candidate.bitmap != 0xFFFF or not self.merge_enable:
            return
        self.candidate = None
        index = candidate.region & 0xFF

        # Abort when another region holds the slot
        slot = self.regions.get(index, 0)
        if unpack_region(slot).valid or not region_parity_ok(slot):
            return

        # Take each sector that is still complete
        taken = 0
        for sector in range(16):
            address = region_sector_address(candidate.region, sector)
            bank = bank_of(address)
            set_index = set_of(address)
            way = self._find_way(bank, set_index, bank_tag_of(address))
            if way is None:
                continue
            entry = unpack_entry(self._read_set(bank, set_index)[way])
            if entry.complete_for() != (candidate.owner, candidate.state):
                continue
            entry.states = [I, I, I, I]
            entry.sharers = 0
            self._write_entry(bank, set_index, way, entry)
            taken |= 1 << sector

        # Write the region entry
        if taken == 0:
            return
        region = RegionEntry(1, (candidate.region >> 8) & 0x7FFF, taken, candidate.owner, candidate.state)
        self._store_region(index, region)
        self.merge_count = (self.merge_count + 1) & MASK32

    # Bank filter

    def _read_set(self, bank, set_index):
        return self.ways.get((bank, set_index), [0, 0, 0, 0])

    def _find_way(self, bank, set_index, tag):
        for way, word in enumerate(self._read_set(bank, set_index)):
            entry = unpack_entry(word)
            if entry.valid and entry.tag == tag:
                return way
        return None

    def _store_set(self, bank, set_index, entries):
        # Parity is generated for every way of a written set, which also clears an undetected error
        words = [pack_entry(entry) for entry in entries]
        if self.inject_pending:
            words[0] ^= 3 << 30
            self.inject_pending = False
        self.ways[(bank, set_index)] = words

    def _write_entry(self, bank, set_index, way, entry):
        entries = [unpack_entry(word) for word in self._read_set(bank, set_index)]
        entry = copy.deepcopy(entry)
        if not entry.valid:
            entry = BankEntry()
        entries[way] = entry

        # Mark the way used, and clear the others once all four are marked
        entry.nru = 1
        if all(other.nru for other in entries):
            for number, other in enumerate(entries):
                other.nru = int(number == way)
        self._store_set(bank, set_index, entries)

    def _victim_way(self, bank, set_index):
        entries = [unpack_entry(word) for word in self._read_set(bank, set_index)]
        for way, entry in enumerate(entries):
            if not entry.valid:
                return way
        for way, entry in enumerate(entries):
            if entry.nru == 0:
                return way
        return 0

    def _allocate(self, bank, set_index, entry, result):
        way = self._victim_way(bank, set_index)
        victim = unpack_entry(self._read_set(bank, set_index)[way])
        if victim.valid:
            self.victim_count += 1
            sent = self._recall(BISNP_INV_BLK, victim.sharers, sector_address(bank, set_index, victim.tag))
            if sent and result is not None:
                result.recalled = True
        self._write_entry(bank, set_index, way, entry)

    def _drop_bad_way(self, bank, set_index, way, request, result):
        entries = [unpack_entry(word) for word in self._read_set(bank, set_index)]
        address = sector_address(bank, set_index, entries[way].tag)

        # Clear the way but keep its NRU bit, and recall its sector as read from every enabled host
        entries[way] = BankEntry(nru=entries[way].nru)
        self._store_set(bank, set_index, entries)
        if self._recall(BISNP_INV_BLK, 0xF, address):
            result.recalled = True

        # Clear the request's sector in the stream detector, as after any write
        self._observe(request.address, BankEntry())

    def _log_error(self, location):
        self.ue_count = min(self.ue_count + 1, MASK32)
        if not self.ue_log >> 31:
            self.ue_log = 1 << 31 | location

    def _recall(self, opcode, targets, address):
        hosts = hosts_in(targets & self.host_enable)
        for host in hosts:
            self.snoops.append(Snoop(opcode, host, address))
        if hosts:
            self.recall_count = (self.recall_count + 1) & MASK32
        return bool(hosts)

    def _bank_decision(self, request, result, bank, set_index):
        address = request.address
        tag = bank_tag_of(address)
        line = line_of(address)
        way = self._find_way(bank, set_index, tag)

        # Untracked sector
        if way is None:
            if request.port == HOST and request.opcode in (RD_S, RD_E):
                entry = BankEntry(tag, [I, I, I, I], 1 << request.host)
                entry.states[line] = S if request.opcode == RD_S else E
                result.grant = GRANT_S if request.opcode == RD_S else GRANT_E
                self._allocate(bank, set_index, entry, result)
                self._observe(address, entry)
            return

        # Recall, then decide again on the recalled entry
        original = unpack_entry(self._read_set(bank, set_index)[way])
        entry = copy.deepcopy(original)
        decision = decide(request, entry)
        if isinstance(decision, Recall):
            snoop_address = address if decision.opcode != BISNP_INV_BLK else address & ~3
            if self._recall(decision.opcode, decision.targets, snoop_address):
                result.parked = True
                result.recalled = True

            # A replay of a disabled host or one that finds a region entry error applies no effect
            if self._replay_disabled(request, result):
                return
            if self._replay_finds_region_error(request):
                result.uncorrectable = True
                return
            entry = apply_snoop(entry, decision, line)
            decision = decide(request, entry)
            assert isinstance(decision, Decision), "replay after a recall must not recall again"

        # Write only a changed entry
        result.grant = decision.grant
        if decision.entry.fields() != original.fields():
            self._write_entry(bank, set_index, way, decision.entry)
            self._observe(address, decision.entry)

    # Inspection

    def entry_at(self, address):
        bank = bank_of(address)
        set_index = set_of(address)
        way = self._find_way(bank, set_index, bank_tag_of(address))
        if way is None:
            return None
        return unpack_entry(self._read_set(bank, set_index)[way])

    def region_at(self, address):
        region = unpack_region(self.regions.get(region_index_of(address), 0))
        if region.valid and region.tag == region_tag_of(address):
            return region
        return None

    def covered(self, address):
        region = self.region_at(address)
        return region is not None and bool((region.bitmap >> sector_in_region(address)) & 1)

    def check_invariants(self):
        problems = []
        for (bank, set_index), words in self.ways.items():
            tags = []
            for way, word in enumerate(words):
                entry = unpack_entry(word)
                if not entry.valid or not entry_parity_ok(word):
                    continue
                tags.append(entry.tag)
                address = sector_address(bank, set_index, entry.tag)
                if E in entry.states and entry.owner is None:
                    problems.append(f"bank {bank} set {set_index} way {way}: E without a single owner")
                if entry.sharers == 0:
                    problems.append(f"bank {bank} set {set_index} way {way}: valid without sharers")
                if self.covered(address):
                    problems.append(f"bank {bank} set {set_index} way {way}: sector also in a region")
            if len(tags) != len(set(tags)):
                problems.append(f"bank {bank} set {set_index}: tag in two ways")
        return problems


def decide(request, entry):
    line = line_of(request.address)
    state = entry.states[line]
    owner = entry.owner
    result = copy.deepcopy(entry)

    # Device requests
    if request.port == DEVICE:
        if request.opcode == DRD and state == E:
            return Recall(BISNP_DATA, 1 << owner)
        if request.opcode == DWR and state != I:
            if entry.sharers:
                return Recall(BISNP_INV, entry.sharers)
            result.states[line] = I
        return Decision(_tidy(result))

    host = request.host
    own = 1 << host
    others = entry.sharers & ~own
    opcode = request.opcode

    # Shared read
    if opcode == RD_S:
        exclusive_lines = [index for index, value in enumerate(entry.states) if value == E]
        if exclusive_lines and owner != host:
            if exclusive_lines == [line]:
                return Recall(BISNP_DATA, 1 << owner)
            return Recall(BISNP_INV_BLK, 1 << owner)
        if state == E:
            return Decision(result, GRANT_E)
        result.states[line] = S
        result.sharers |= own
        return Decision(result, GRANT_S)

    # Exclusive read
    if opcode == RD_E:
        if others:
            return Recall(BISNP_INV_BLK, others)
        result.states[line] = E
        result.sharers = own
        return Decision(result, GRANT_E)

    # Uncached read
    if opcode == RD_NC:
        if state == E and owner != host:
            return Recall(BISNP_DATA, 1 << owner)
        return Decision(result)

    # Uncached write
    if opcode == WR_NC:
        if state != I and others:
            return Recall(BISNP_INV, others)
        result.states[line] = I
        return Decision(_tidy(result))

    # Releases
    if (state == E and owner == host) or (state == S and entry.sharers == own):
        result.states[line] = I
    return Decision(_tidy(result))


def apply_snoop(entry, recall, line):
    result = copy.deepcopy(entry)
    if recall.opcode == BISNP_DATA:
        if result.states[line] == E:
            result.states[line] = S
    elif recall.opcode == BISNP_INV:
        result.states[line] = I
    else:
        owner = entry.owner
        if owner is not None and (recall.targets >> owner) & 1:
            result.states = [I if value == E else value for value in result.states]
        result.sharers &= ~recall.targets
    return _tidy(result)


def _tidy(entry):
    if not entry.valid:
        entry.sharers = 0
    return entry


def run(stim_words):
    model = SnoopFilter()
    expected = []
    for word in stim_words:
        outcome = model.step(word)
        if outcome is None:
            break
        expected.append(outcome)
    return expected


def describe_expect(word):
    result = word & ((1 << 96) - 1)
    count = (word >> 96) & 0xF
    snoops = [(word >> (104 + 72 * position)) & ((1 << 72) - 1) for position in range(count)]
    return result, count, snoops


def check(stim_words, expect_words):
    """Return one message per step whose expectation the model does not reproduce."""
    actual = run(stim_words)
    problems = []
    if len(actual) != len(expect_words):
        problems.append(f"{len(actual)} steps in the stimulus, {len(expect_words)} expectations")
    for step, (want, got) in enumerate(zip(expect_words, actual)):
        if want == got:
            continue
        want_result, want_count, want_snoops = describe_expect(want)
        got_result, got_count, got_snoops = describe_expect(got)
        if want_result != got_result:
            problems.append(f"step {step}: result {want_result:024x} expected, model gives {got_result:024x}")
        if want_count != got_count or want_snoops != got_snoops:
            problems.append(f"step {step}: BISnps {[hex(value) for value in want_snoops]} expected, model gives {[hex(value) for value in got_snoops]}")
        if (want_result, want_count, want_snoops) == (got_result, got_count, got_snoops):
            problems.append(f"step {step}: reserved bits differ")
    return problems

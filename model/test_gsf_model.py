# Reference model tests

import copy
import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases
import gsf_model as model
from gsf_model import (BISNP_DATA, BISNP_INV, BISNP_INV_BLK, DRD, DWR, E, EVICT, GRANT_E, GRANT_NONE, GRANT_S, I, RD_E,
                       RD_NC, RD_S, S, WR_NC, WR_WB)

BANK = 1
SET = 0x44
TAG = 0x00300
LINE0 = model.sector_address(BANK, SET, TAG)
SECTOR = LINE0 & ~3


class Reply:
    def __init__(self, outcome):
        word = outcome.result
        self.grant = (word >> 88) & 3
        self.address_error = (word >> 90) & 1
        self.uncorrectable = (word >> 91) & 1
        self.opcode_error = (word >> 92) & 1
        self.recalled = (word >> 93) & 1
        self.parked = (word >> 94) & 1
        self.retry = (word >> 95) & 1
        self.word = word
        self.snoops = [(snoop & 3, (snoop >> 2) & 3, snoop >> 16) for snoop in outcome.snoops]


def host(filter_model, opcode, host_id, address, tag=0x1234, meta=0x155AA):
    return Reply(filter_model.host_request(model.encode_host_request(opcode, host_id, tag, address, meta)))


def device(filter_model, opcode, address, tag=0x4321, meta=0xA5):
    return Reply(filter_model.device_request(model.encode_device_request(opcode, tag, address, meta)))


def state(filter_model, address=LINE0):
    entry = filter_model.entry_at(address)
    if entry is None:
        return None
    return entry.states, model.hosts_in(entry.sharers)


def prepared(*steps):
    filter_model = model.SnoopFilter()
    for opcode, host_id, line in steps:
        host(filter_model, opcode, host_id, LINE0 + line)
    return filter_model


def stream(filter_model, region, host_id, opcode):
    for sector in range(16):
        for line in range(4):
            host(filter_model, opcode, host_id, gen_cases.region_line(region, sector, line))


# Result fields

def test_result_echoes_request_fields():
    filter_model = model.SnoopFilter()
    reply = host(filter_model, RD_NC, 2, LINE0, tag=0xBEEF, meta=0x1FFFFF)
    assert reply.word & ((1 << 88) - 1) == model.encode_host_request(RD_NC, 2, 0xBEEF, LINE0, 0x1FFFFF)
    reply = device(filter_model, DWR, LINE0, tag=0xCAFE, meta=0xFF)
    assert reply.word & ((1 << 88) - 1) == 1 | (0xCAFE << 5) | (LINE0 << 21) | (0xFF << 67)


def test_address_and_opcode_errors_change_nothing():
    filter_model = model.SnoopFilter()
    reply = host(filter_model, RD_E, 0, LINE0 | (1 << 29))
    assert (reply.address_error, reply.grant, reply.snoops) == (1, GRANT_NONE, [])
    assert host(filter_model, 6, 0, LINE0).opcode_error == 1
    assert device(filter_model, 3, LINE0).opcode_error == 1
    both = host(filter_model, 7, 1, LINE0 | (1 << 45))
    assert (both.opcode_error, both.address_error) == (1, 0)
    assert filter_model.ways == {}


# Host decisions on a bank entry

def test_rd_s_grants_shared():
    filter_model = prepared((RD_S, 0, 0))
    reply = host(filter_model, RD_S, 1, LINE0)
    assert (reply.grant, reply.snoops, reply.parked) == (GRANT_S, [], 0)
    assert state(filter_model) == ([S, I, I, I], [0, 1])


def test_rd_s_by_exclusive_owner_keeps_e():
    filter_model = prepared((RD_E, 2, 0))
    reply = host(filter_model, RD_S, 2, LINE0)
    assert (reply.grant, reply.snoops) == (GRANT_E, [])
    assert state(filter_model) == ([E, I, I, I], [2])


def test_rd_s_downgrades_single_exclusive_line():
    filter_model = prepared((RD_E, 0, 1), (RD_S, 0, 0))
    reply = host(filter_model, RD_S, 3, LINE0 + 1)
    assert reply.snoops == [(BISNP_DATA, 0, LINE0 + 1)]
    assert (reply.grant, reply.parked, reply.recalled) == (GRANT_S, 1, 1)
    assert state(filter_model) == ([S, S, I, I], [0, 3])


def test_rd_s_invalidates_sector_with_other_exclusive_lines():
    filter_model = prepared((RD_E, 0, 1), (RD_E, 0, 2))
    reply = host(filter_model, RD_S, 3, LINE0)
    assert reply.snoops == [(BISNP_INV_BLK, 0, SECTOR)]
    assert reply.grant == GRANT_S
    assert state(filter_model) == ([S, I, I, I], [3])


def test_rd_e_without_others_grants_exclusive():
    filter_model = prepared((RD_S, 1, 0))
    reply = host(filter_model, RD_E, 1, LINE0 + 2)
    assert (reply.grant, reply.snoops) == (GRANT_E, [])
    assert state(filter_model) == ([S, I, E, I], [1])


def test_rd_e_invalidates_every_other_sharer():
    filter_model = prepared((RD_S, 0, 0), (RD_S, 2, 0), (RD_S, 3, 0))
    reply = host(filter_model, RD_E, 2, LINE0)
    assert reply.snoops == [(BISNP_INV_BLK, 0, SECTOR), (BISNP_INV_BLK, 3, SECTOR)]
    assert (reply.grant, reply.parked, reply.recalled) == (GRANT_E, 1, 1)
    assert state(filter_model) == ([E, I, I, I], [2])


def test_rd_e_drops_exclusive_lines_of_the_old_owner():
    filter_model = prepared((RD_E, 1, 0), (RD_E, 1, 3))
    reply = host(filter_model, RD_E, 0, LINE0 + 1)
    assert reply.snoops == [(BISNP_INV_BLK, 1, SECTOR)]
    assert state(filter_model) == ([I, E, I, I], [0])


@pytest.mark.parametrize("holder, expected", [(1, [(BISNP_DATA, 1, LINE0)]), (2, [])])
def test_rd_nc_downgrades_only_another_owner(holder, expected):
    filter_model = prepared((RD_E, holder, 0))
    reply = host(filter_model, RD_NC, 2, LINE0)
    assert (reply.grant, reply.snoops) == (GRANT_NONE, expected)
    assert state(filter_model) == ([S if expected else E, I, I, I], [holder])


@pytest.mark.parametrize("opcode", [WR_WB, EVICT])
def test_release_by_owner_frees_the_entry(opcode):
    filter_model = prepared((RD_E, 3, 0))
    reply = host(filter_model, opcode, 3, LINE0)
    assert (reply.grant, reply.snoops, reply.parked) == (GRANT_NONE, [], 0)
    assert state(filter_model) is None


@pytest.mark.parametrize("opcode", [WR_WB, EVICT])
def test_release_by_sole_sharer_clears_its_line(opcode):
    filter_model = prepared((RD_S, 1, 0), (RD_S, 1, 1))
    host(filter_model, opcode, 1, LINE0)
    assert state(filter_model) == ([I, S, I, I], [1])


@pytest.mark.parametrize("opcode", [WR_WB, EVICT])
def test_release_never_recalls(opcode):
    filter_model = prepared((RD_S, 0, 0), (RD_S, 1, 0))
    reply = host(filter_model, opcode, 1, LINE0)
    assert reply.snoops == []
    assert state(filter_model) == ([S, I, I, I], [0, 1])
    filter_model = prepared((RD_E, 0, 0))
    assert host(filter_model, opcode, 2, LINE0).snoops == []
    assert state(filter_model) == ([E, I, I, I], [0])


def test_wr_nc_invalidates_line_in_other_hosts():
    filter_model = prepared((RD_S, 0, 0), (RD_S, 1, 0), (RD_S, 2, 1))
    reply = host(filter_model, WR_NC, 1, LINE0)
    assert reply.snoops == [(BISNP_INV, 0, LINE0), (BISNP_INV, 2, LINE0)]
    assert (reply.grant, reply.parked) == (GRANT_NONE, 1)
    assert state(filter_model) == ([I, S, I, I], [0, 1, 2])


def test_wr_nc_by_only_holder_needs_no_recall():
    filter_model = prepared((RD_E, 1, 0))
    reply = host(filter_model, WR_NC, 1, LINE0)
    assert (reply.snoops, reply.parked) == ([], 0)
    assert state(filter_model) is None


# Device decisions

def test_drd_downgrades_exclusive_line():
    filter_model = prepared((RD_E, 2, 0))
    reply = device(filter_model, DRD, LINE0)
    assert reply.snoops == [(BISNP_DATA, 2, LINE0)]
    assert (reply.grant, reply.parked, reply.recalled) == (GRANT_NONE, 1, 1)
    assert state(filter_model) == ([S, I, I, I], [2])


def test_drd_leaves_shared_line():
    filter_model = prepared((RD_S, 2, 0))
    assert device(filter_model, DRD, LINE0).snoops == []
    assert state(filter_model) == ([S, I, I, I], [2])


def test_dwr_invalidates_line_in_every_sharer():
    filter_model = prepared((RD_S, 3, 0), (RD_S, 1, 0), (RD_S, 1, 2))
    reply = device(filter_model, DWR, LINE0)
    assert reply.snoops == [(BISNP_INV, 1, LINE0), (BISNP_INV, 3, LINE0)]
    assert state(filter_model) == ([I, I, S, I], [1, 3])


def test_dwr_on_invalid_line_needs_no_recall():
    filter_model = prepared((RD_S, 3, 1))
    assert device(filter_model, DWR, LINE0).snoops == []


# Untracked sectors

@pytest.mark.parametrize("opcode, line_state, grant", [(RD_S, S, GRANT_S), (RD_E, E, GRANT_E)])
def test_untracked_read_allocates(opcode, line_state, grant):
    filter_model = model.SnoopFilter()
    reply = host(filter_model, opcode, 2, LINE0 + 3)
    assert (reply.grant, reply.snoops, reply.parked, reply.recalled) == (grant, [], 0, 0)
    assert state(filter_model) == ([I, I, I, line_state], [2])


@pytest.mark.parametrize("opcode", [RD_NC, WR_WB, WR_NC, EVICT])
def test_untracked_other_host_requests_change_nothing(opcode):
    filter_model = model.SnoopFilter()
    assert host(filter_model, opcode, 0, LINE0).grant == GRANT_NONE
    assert filter_model.ways == {}


@pytest.mark.parametrize("opcode", [DRD, DWR])
def test_untracked_device_requests_change_nothing(opcode):
    filter_model = model.SnoopFilter()
    assert device(filter_model, opcode, LINE0).snoops == []
    assert filter_model.ways == {}


# Victim choice

def sector_in_set(number, line=0):
    return model.sector_address(BANK, SET, TAG | (number << 10)) | line


def test_allocation_takes_first_invalid_way():
    filter_model = model.SnoopFilter()
    for number in range(3):
        host(filter_model, RD_S, number, sector_in_set(number))
    host(filter_model, EVICT, 1, sector_in_set(1))
    host(filter_model, RD_S, 3, sector_in_set(5))
    words = filter_model.ways[(BANK, SET)]
    assert [model.unpack_entry(word).tag for word in words[:3]] == [TAG, TAG | (5 << 10), TAG | (2 << 10)]


def test_victim_is_first_nru_clear_way():
    filter_model = model.SnoopFilter()
    for number in range(4):
        host(filter_model, RD_S, number, sector_in_set(number))

    # The fourth write marked all ways, so only way 3 stays marked
    assert [model.unpack_entry(word).nru for word in filter_model.ways[(BANK, SET)]] == [0, 0, 0, 1]
    reply = host(filter_model, RD_E, 1, sector_in_set(4))
    assert reply.snoops == [(BISNP_INV_BLK, 0, sector_in_set(0))]
    assert (reply.grant, reply.recalled, reply.parked) == (GRANT_E, 1, 0)

    # A write to way 1 leaves way 2 as the first clear one
    host(filter_model, RD_S, 0, sector_in_set(1, 2))
    reply = host(filter_model, RD_S, 2, sector_in_set(5))
    assert reply.snoops == [(BISNP_INV_BLK, 2, sector_in_set(2))]


def test_victim_recall_goes_to_every_sharer():
    filter_model = model.SnoopFilter()
    for host_id in range(4):
        host(filter_model, RD_S, host_id, sector_in_set(0))
    for number in range(1, 4):
        host(filter_model, RD_S, 0, sector_in_set(number))
    reply = host(filter_model, RD_S, 1, sector_in_set(7))
    assert reply.snoops == [(BISNP_INV_BLK, host_id, sector_in_set(0)) for host_id in range(4)]
    assert filter_model.victim_count == 1
    assert filter_model.read_register(model.REG_RECALL_COUNT) == (model.STATUS_OK, 1)


def test_victim_is_way_zero_when_all_marked():
    filter_model = model.SnoopFilter()
    words = []
    for number in range(4):
        entry = model.BankEntry(TAG | (number << 10), [S, I, I, I], 1, 1)
        words.append(model.pack_entry(entry))
    filter_model.ways[(BANK, SET)] = words
    assert filter_model._victim_way(BANK, SET) == 0


def test_victim_address_is_rebuilt_from_bank_set_and_tag():
    for address in (0x0, 0x1234567, 0x1FFFFFFC, 0x0ABCDEF0):
        address &= ~3
        rebuilt = model.sector_address(model.bank_of(address), model.set_of(address), model.bank_tag_of(address))
        assert rebuilt == address


# Parity

def test_entry_parity_covers_even_and_odd_bits():
    entry = model.BankEntry(0x1FFFF, [E, S, E, I], 0b0100, 1)
    word = model.pack_entry(entry)
    assert model.entry_parity_ok(word)
    assert model.unpack_entry(word) == entry
    for bit in range(29):
        assert not model.entry_parity_ok(word ^ (1 << bit))
    assert model.entry_parity_ok(word ^ (1 << 29))


def test_injected_parity_error_is_found_logged_and_recalled():
    filter_model = model.SnoopFilter()
    host(filter_model, RD_S, 0, sector_in_set(0))
    host(filter_model, RD_S, 1, sector_in_set(1))
    filter_model.write_register(model.REG_CONTROL, 0x3F)
    assert filter_model.read_register(model.REG_CONTROL) == (model.STATUS_OK, 0x1F)

    # The next write of the set stores way 0 with inverted parity
    host(filter_model, RD_S, 2, sector_in_set(1))
    reply = host(filter_model, RD_E, 3, sector_in_set(1))
    assert (reply.uncorrectable, reply.grant, reply.parked, reply.recalled) == (1, GRANT_NONE, 0, 1)
    assert reply.snoops == [(BISNP_INV_BLK, host_id, sector_in_set(0)) for host_id in range(4)]
    assert state(filter_model, sector_in_set(1)) == ([S, I, I, I], [1, 2])
    assert state(filter_model, sector_in_set(0)) is None
    assert filter_model.read_register(model.REG_UE_COUNT) == (model.STATUS_OK, 1)
    assert filter_model.read_register(model.REG_UE_LOG) == (model.STATUS_OK, 1 << 31 | BANK << 8 | SET)

    # The set reads clean afterwards
    reply = host(filter_model, RD_E, 3, sector_in_set(1))
    assert (reply.uncorrectable, reply.grant) == (0, GRANT_E)


def test_parity_error_on_release_changes_nothing():
    filter_model = model.SnoopFilter()
    host(filter_model, RD_S, 0, sector_in_set(0))
    filter_model.write_register(model.REG_CONTROL, 0x3F)
    host(filter_model, RD_S, 0, sector_in_set(0, 1))
    reply = host(filter_model, EVICT, 0, sector_in_set(0, 1))
    assert (reply.uncorrectable, reply.snoops) == (1, [])
    word = filter_model.ways[(BANK, SET)][0]
    assert word >> 30 == model.parity_pair(word, 29) ^ 3
    assert filter_model.ue_count == 1


def test_parity_recall_skips_disabled_hosts_and_log_keeps_first():
    filter_model = model.SnoopFilter()
    host(filter_model, RD_S, 0, sector_in_set(0))
    filter_model.write_register(model.REG_CONTROL, 0x2B)
    host(filter_model, RD_S, 1, sector_in_set(0, 2))
    reply = device(filter_model, DRD, sector_in_set(0))
    assert [snoop[1] for snoop in reply.snoops] == [0, 1, 3]

    # A second error in another bank is counted but not logged
    other = model.sector_address(2, 0x10, 0x00500)
    filter_model.write_register(model.REG_CONTROL, 0x3F)
    host(filter_model, RD_E, 1, other)
    assert host(filter_model, RD_S, 2, other).uncorrectable == 1
    assert filter_model.ue_count == 2
    assert filter_model.ue_log == 1 << 31 | BANK << 8 | SET


def test_region_parity_error_is_flagged_without_change():
    filter_model = model.SnoopFilter()
    region = gen_cases.region_base(0x0011, 0x42)
    stream(filter_model, region, 1, RD_E)
    filter_model.regions[0x42] ^= 1 << 20
    reply = host(filter_model, RD_S, 2, gen_cases.region_line(region, 3, 0))
    assert (reply.uncorrectable, reply.grant, reply.snoops) == (1, GRANT_NONE, [])
    assert filter_model.ue_log == 1 << 31 | 1 << 12 | 0x42
    assert filter_model.split_count == 0


# Regions

REGION = gen_cases.region_base(0x0011, 0x42)
OTHER_REGION = gen_cases.region_base(0x0111, 0x42)


def test_full_exclusive_stream_merges():
    filter_model = model.SnoopFilter()
    stream(filter_model, REGION, 1, RD_E)
    region = filter_model.region_at(REGION << 6)
    assert (region.bitmap, region.owner, region.state) == (0xFFFF, 1, E)
    assert filter_model.merge_count == 1
    assert all(filter_model.entry_at(gen_cases.region_line(REGION, sector, 0)) is None for sector in range(16))
    assert filter_model.check_invariants() == []

    # Owner reads and releases are served from the region entry
    assert host(filter_model, RD_S, 1, gen_cases.region_line(REGION, 4, 1)).grant == GRANT_E
    assert host(filter_model, RD_E, 1, gen_cases.region_line(REGION, 4, 1)).grant == GRANT_E
    assert host(filter_model, EVICT, 1, gen_cases.region_line(REGION, 4, 1)).snoops == []
    assert filter_model.split_count == 0


def test_shared_stream_serves_device_reads():
    filter_model = model.SnoopFilter()
    stream(filter_model, REGION, 2, RD_S)
    assert filter_model.region_at(REGION << 6).state == S
    reply = device(filter_model, DRD, gen_cases.region_line(REGION, 9, 3))
    assert (reply.parked, reply.snoops) == (0, [])
    assert filter_model.split_count == 0


def test_merge_disabled_leaves_the_banks():
    filter_model = model.SnoopFilter()
    filter_model.write_register(model.REG_CONTROL, 0x0F)
    stream(filter_model, REGION, 1, RD_E)
    assert filter_model.region_at(REGION << 6) is None
    assert filter_model.merge_count == 0


REGION_ROWS = [
    # stream opcode, port, opcode, requester, grant when served, or None when it splits
    (RD_E, "host", RD_S, 1, GRANT_E),
    (RD_S, "host", RD_S, 1, GRANT_S),
    (RD_E, "host", RD_NC, 1, GRANT_NONE),
    (RD_S, "host", RD_NC, 1, GRANT_NONE),
    (RD_E, "host", RD_E, 1, GRANT_E),
    (RD_S, "host", RD_E, 1, None),
    (RD_E, "host", WR_WB, 1, GRANT_NONE),
    (RD_S, "host", EVICT, 2, GRANT_NONE),
    (RD_E, "host", WR_NC, 1, None),
    (RD_S, "host", WR_NC, 3, None),
    (RD_E, "host", RD_S, 0, None),
    (RD_S, "host", RD_S, 0, None),
    (RD_S, "host", RD_NC, 2, None),
    (RD_E, "host", RD_E, 3, None),
    (RD_S, "device", DRD, 0, GRANT_NONE),
    (RD_E, "device", DRD, 0, None),
    (RD_S, "device", DWR, 0, None),
]


@pytest.mark.parametrize("stream_opcode, port, opcode, requester, served", REGION_ROWS)
def test_region_decision_rows(stream_opcode, port, opcode, requester, served):
    filter_model = model.SnoopFilter()
    stream(filter_model, REGION, 1, stream_opcode)
    address = gen_cases.region_line(REGION, 7, 1)
    if port == "host":
        reply = host(filter_model, opcode, requester, address)
    else:
        reply = device(filter_model, opcode, address)
    if served is None:
        assert reply.parked == 1
        assert filter_model.split_count == 1
        assert not filter_model.covered(address)
        assert filter_model.check_invariants() == []
    else:
        assert (reply.grant, reply.parked, reply.snoops) == (served, 0, [])
        assert filter_model.split_count == 0
        assert filter_model.covered(address)


def test_conflicting_request_splits_its_sector():
    filter_model = model.SnoopFilter()
    stream(filter_model, REGION, 1, RD_E)
    address = gen_cases.region_line(REGION, 6, 2)
    reply = host(filter_model, RD_S, 0, address)
    assert reply.snoops == [(BISNP_INV_BLK, 1, address & ~3)]
    assert (reply.grant, reply.parked, reply.recalled) == (GRANT_S, 1, 1)
    assert filter_model.region_at(address).bitmap == 0xFFFF & ~(1 << 6)
    assert state(filter_model, address) == ([I, I, S, I], [0])
    assert filter_model.split_count == 1
    assert filter_model.check_invariants() == []


def test_split_without_recall_still_parks():
    filter_model = model.SnoopFilter()
    stream(filter_model, REGION, 1, RD_S)
    address = gen_cases.region_line(REGION, 0, 0)
    reply = host(filter_model, RD_S, 3, address)
    assert (reply.grant, reply.parked, reply.recalled, reply.snoops) == (GRANT_S, 1, 0, [])
    assert state(filter_model, address) == ([S, S, S, S], [1, 3])


def test_split_fill_evicts_a_victim_in_the_sequencer_entry():
    filter_model = model.SnoopFilter()
    stream(filter_model, REGION, 1, RD_S)
    address = gen_cases.region_line(REGION, 5, 0)
    bank = model.bank_of(address)
    set_index = model.set_of(address)
    for number in range(4):
        host(filter_model, RD_S, 2, model.sector_address(bank, set_index, 0x10000 | (number << 10)))
    reply = device(filter_model, DWR, address)
    victim = model.sector_address(bank, set_index, 0x10000)
    assert reply.snoops == [(BISNP_INV_BLK, 2, victim), (BISNP_INV, 1, address)]
    assert (reply.parked, reply.recalled) == (1, 1)
    assert filter_model.recall_count == 2


def test_last_split_frees_the_slot():
    filter_model = model.SnoopFilter()
    stream(filter_model, REGION, 1, RD_E)
    for sector in range(16):
        device(filter_model, DRD, gen_cases.region_line(REGION, sector, 0))
    assert model.unpack_region(filter_model.regions[0x42]).valid == 0
    assert filter_model.split_count == 16


def test_merge_takes_only_sectors_still_complete():
    filter_model = model.SnoopFilter()
    for sector in range(15):
        for line in range(4):
            host(filter_model, RD_E, 1, gen_cases.region_line(REGION, sector, line))

    # Evict sector 0 from the banks while its detector bit stays set
    address = gen_cases.region_line(REGION, 0, 0)
    bank = model.bank_of(address)
    set_index = model.set_of(address)
    for number in range(4):
        host(filter_model, RD_S, 3, model.sector_address(bank, set_index, 0x10000 | (number << 10)))
    assert filter_model.entry_at(address) is None
    for line in range(4):
        host(filter_model, RD_E, 1, gen_cases.region_line(REGION, 15, line))
    assert filter_model.region_at(address).bitmap == 0xFFFE
    assert filter_model.merge_count == 1


def test_candidate_restarts_on_another_owner():
    filter_model = model.SnoopFilter()
    for sector in range(16):
        for line in range(4):
            host(filter_model, RD_E, 1, gen_cases.region_line(REGION, sector, line))
            if sector == 8 and line == 3:
                for other_line in range(4):
                    host(filter_model, RD_E, 2, gen_cases.region_line(OTHER_REGION, 0, other_line))
    assert filter_model.merge_count == 0
    assert filter_model.candidate.bitmap == 0xFE00


def test_region_slot_shared_by_two_regions():
    filter_model = model.SnoopFilter()
    stream(filter_model, REGION, 1, RD_E)
    stream(filter_model, OTHER_REGION, 2, RD_E)

    # The second merge finds the slot taken and leaves its sectors in the banks
    assert filter_model.merge_count == 1
    assert filter_model.region_at(OTHER_REGION << 6) is None
    other = gen_cases.region_line(OTHER_REGION, 3, 1)
    assert state(filter_model, other) == ([E, E, E, E], [2])
    reply = host(filter_model, RD_S, 0, other)
    assert (reply.parked, reply.snoops) == (1, [(BISNP_INV_BLK, 2, other & ~3)])
    assert filter_model.split_count == 0
    assert filter_model.region_at(REGION << 6).bitmap == 0xFFFF
    assert filter_model.check_invariants() == []


# Region parity injection

ARM_REGION = 0x1F | 0x40
ARM_BOTH = 0x1F | 0x60
REGION_INDEX = 0x42
NEXT_REGION = gen_cases.region_base(0x0011, 0x43)


def region_word_bad(filter_model, index=REGION_INDEX):
    return not model.region_parity_ok(filter_model.regions.get(index, 0))


def merged(control=None):
    filter_model = model.SnoopFilter()
    if control is not None:
        filter_model.write_register(model.REG_CONTROL, control)
    stream(filter_model, REGION, 1, RD_E)
    assert filter_model.merge_count == 1
    return filter_model


def assert_region_error(reply):
    assert (reply.uncorrectable, reply.grant, reply.retry, reply.snoops) == (1, GRANT_NONE, 0, [])


def test_region_injection_reads_as_zero_and_skips_bank_writes():
    filter_model = model.SnoopFilter()
    assert filter_model.write_register(model.REG_CONTROL, ARM_REGION) == model.STATUS_OK
    assert filter_model.read_register(model.REG_CONTROL) == (model.STATUS_OK, 0x1F)
    host(filter_model, RD_S, 0, sector_in_set(0))
    host(filter_model, RD_E, 1, sector_in_set(1))
    assert all(model.entry_parity_ok(word) for word in filter_model.ways[(BANK, SET)])
    assert filter_model.regions == {}
    assert filter_model.inject_region_pending


def test_region_injection_goes_to_the_merge_write():
    filter_model = merged(ARM_REGION)
    word = filter_model.regions[REGION_INDEX]
    assert word >> 35 == model.parity_pair(word, 35) ^ 3
    assert model.unpack_region(word) == model.RegionEntry(1, 0x0011, 0xFFFF, 1, E)
    assert not filter_model.inject_region_pending
    assert filter_model.read_register(model.REG_UE_COUNT) == (model.STATUS_OK, 0)


def test_bad_region_entry_fails_every_request_with_its_index():
    filter_model = model.SnoopFilter()
    other = gen_cases.region_line(OTHER_REGION, 5, 2)
    host(filter_model, RD_E, 2, other)
    filter_model.write_register(model.REG_CONTROL, ARM_REGION)
    stream(filter_model, REGION, 1, RD_E)
    assert region_word_bad(filter_model)
    assert state(filter_model, other) == ([I, I, E, I], [2])
    ways_before = copy.deepcopy(filter_model.ways)

    # Each request would otherwise be served, split or allocate
    replies = [
        host(filter_model, RD_S, 1, gen_cases.region_line(REGION, 4, 1)),
        host(filter_model, RD_E, 3, gen_cases.region_line(REGION, 4, 1)),
        host(filter_model, EVICT, 1, gen_cases.region_line(REGION, 9, 0)),
        host(filter_model, WR_NC, 0, gen_cases.region_line(REGION, 15, 3)),
        device(filter_model, DRD, gen_cases.region_line(REGION, 0, 0)),
        device(filter_model, DWR, gen_cases.region_line(REGION, 7, 2)),
        host(filter_model, RD_S, 0, gen_cases.region_line(OTHER_REGION, 1, 0)),
        device(filter_model, DWR, other),
    ]
    for reply in replies:
        assert_region_error(reply)
        assert (reply.parked, reply.recalled) == (0, 0)
    assert filter_model.ways == ways_before
    assert (filter_model.split_count, filter_model.recall_count) == (0, 0)

    # Counted once a pass from either port, logged with bank and way zero
    assert filter_model.read_register(model.REG_UE_COUNT) == (model.STATUS_OK, len(replies))
    assert filter_model.read_register(model.REG_UE_LOG) == (model.STATUS_OK, 1 << 31 | 1 << 12 | REGION_INDEX)

    # A disabled host and an address error come first and are not counted
    filter_model.write_register(model.REG_CONTROL, 0x1E)
    reply = host(filter_model, RD_S, 0, gen_cases.region_line(REGION, 4, 0))
    assert (reply.uncorrectable, reply.grant, reply.retry) == (0, GRANT_NONE, 1)
    reply = host(filter_model, RD_S, 1, gen_cases.region_line(REGION, 4, 0) | 1 << 29)
    assert (reply.uncorrectable, reply.address_error) == (0, 1)
    assert filter_model.ue_count == len(replies)

    # Other region indices are served as before
    reply = host(filter_model, RD_E, 2, gen_cases.region_line(NEXT_REGION, 4, 0))
    assert (reply.uncorrectable, reply.grant) == (0, GRANT_E)


def test_region_injection_goes_to_a_split_and_its_request_finds_it():
    filter_model = merged()
    filter_model.write_register(model.REG_CONTROL, ARM_REGION)
    address = gen_cases.region_line(REGION, 6, 2)
    reply = host(filter_model, RD_S, 0, address)

    # The split wrote its fill and the bad entry, and the replay finds the error
    assert_region_error(reply)
    assert (reply.parked, reply.recalled) == (1, 0)
    assert filter_model.split_count == 1
    assert region_word_bad(filter_model)
    assert model.unpack_region(filter_model.regions[REGION_INDEX]).bitmap == 0xFFFF & ~(1 << 6)
    assert state(filter_model, address) == ([E, E, E, E], [1])

    # The sector split out keeps its bank entry
    reply = device(filter_model, DRD, address)
    assert_region_error(reply)
    assert state(filter_model, address) == ([E, E, E, E], [1])
    assert filter_model.ue_count == 2


def test_emptying_split_takes_the_region_error():
    filter_model = merged()
    for sector in range(15):
        device(filter_model, DRD, gen_cases.region_line(REGION, sector, 0))
    filter_model.write_register(model.REG_CONTROL, 0x0F)
    stream(filter_model, OTHER_REGION, 2, RD_E)
    filter_model.write_register(model.REG_CONTROL, 0x0F | 0x40)
    reply = device(filter_model, DRD, gen_cases.region_line(REGION, 15, 0))
    assert_region_error(reply)
    assert filter_model.regions[REGION_INDEX] == 3 << 35
    assert filter_model.split_count == 16

    # The invalid entry still stops a merge into its slot
    filter_model.write_register(model.REG_CONTROL, 0x1F)
    host(filter_model, RD_NC, 0, gen_cases.region_line(NEXT_REGION, 0, 0))
    assert filter_model.candidate is None
    assert filter_model.merge_count == 1
    assert filter_model.regions[REGION_INDEX] == 3 << 35

    # Sectors now in the banks are not recalled
    address = gen_cases.region_line(REGION, 3, 1)
    assert state(filter_model, address) == ([S, E, E, E], [1])
    reply = device(filter_model, DRD, address)
    assert_region_error(reply)
    assert state(filter_model, address) == ([S, E, E, E], [1])


def test_abandoned_merge_leaves_region_injection_armed():
    filter_model = merged()
    filter_model.write_register(model.REG_CONTROL, ARM_REGION)
    stream(filter_model, OTHER_REGION, 2, RD_E)
    assert filter_model.merge_count == 1
    assert not region_word_bad(filter_model)
    assert filter_model.inject_region_pending

    # The next split takes it
    assert_region_error(device(filter_model, DRD, gen_cases.region_line(REGION, 2, 0)))
    assert region_word_bad(filter_model)


def test_merge_that_takes_no_sector_leaves_region_injection_armed():
    filter_model = model.SnoopFilter()
    filter_model.write_register(model.REG_CONTROL, 0x0F | 0x40)
    stream(filter_model, REGION, 1, RD_E)

    # Evict every sector of the region while the detector still holds it
    for sector in range(16):
        address = gen_cases.region_line(REGION, sector, 0)
        bank = model.bank_of(address)
        set_index = model.set_of(address)
        for number in range(4):
            host(filter_model, RD_S, 3, model.sector_address(bank, set_index, 0x10000 | (number << 10)))
        assert filter_model.entry_at(address) is None
    assert filter_model.candidate.bitmap == 0xFFFF

    # The merge finds no complete sector and writes nothing
    filter_model.write_register(model.REG_CONTROL, 0x1F)
    host(filter_model, RD_NC, 0, gen_cases.region_line(NEXT_REGION, 0, 0))
    assert filter_model.candidate is None
    assert (filter_model.merge_count, filter_model.regions) == (0, {})
    assert filter_model.inject_region_pending
    stream(filter_model, NEXT_REGION, 2, RD_E)
    assert region_word_bad(filter_model, REGION_INDEX + 1)


def test_bad_region_entry_is_not_rewritten_by_a_merge_or_split():
    filter_model = merged()
    filter_model.write_register(model.REG_CONTROL, 0x0F)
    stream(filter_model, OTHER_REGION, 2, RD_E)
    assert filter_model.candidate.bitmap == 0xFFFF
    filter_model.write_register(model.REG_CONTROL, 0x0F | 0x40)
    assert_region_error(device(filter_model, DRD, gen_cases.region_line(REGION, 8, 0)))
    bad_word = filter_model.regions[REGION_INDEX]

    # A merge waiting on the slot is abandoned once merges are enabled again
    filter_model.write_register(model.REG_CONTROL, 0x1F)
    host(filter_model, RD_S, 0, gen_cases.region_line(NEXT_REGION, 0, 0))
    assert filter_model.candidate is None
    assert filter_model.merge_count == 1
    assert state(filter_model, gen_cases.region_line(OTHER_REGION, 3, 0)) == ([E, E, E, E], [2])

    # Requests that would split are failed instead
    assert_region_error(host(filter_model, RD_E, 3, gen_cases.region_line(REGION, 1, 0)))
    assert_region_error(host(filter_model, RD_S, 0, gen_cases.region_line(OTHER_REGION, 3, 0)))
    assert filter_model.split_count == 1
    assert filter_model.regions[REGION_INDEX] == bad_word


def test_second_arming_adds_no_second_region_error():
    filter_model = model.SnoopFilter()
    filter_model.write_register(model.REG_CONTROL, ARM_REGION)
    filter_model.write_register(model.REG_CONTROL, ARM_REGION)
    stream(filter_model, REGION, 1, RD_E)
    stream(filter_model, NEXT_REGION, 2, RD_S)
    assert filter_model.merge_count == 2
    assert region_word_bad(filter_model, REGION_INDEX)
    assert not region_word_bad(filter_model, REGION_INDEX + 1)


def test_region_injection_armed_during_a_merge_goes_to_its_write():
    filter_model = model.SnoopFilter()
    filter_model.control_at_next_region_write(ARM_REGION)
    stream(filter_model, REGION, 1, RD_E)
    assert region_word_bad(filter_model)
    assert not filter_model.inject_region_pending


def test_region_injection_armed_with_the_write_goes_to_the_next():
    filter_model = model.SnoopFilter()
    filter_model.control_at_next_region_write(ARM_REGION, same_cycle=True)
    stream(filter_model, REGION, 1, RD_E)
    assert not region_word_bad(filter_model)
    assert filter_model.inject_region_pending
    reply = device(filter_model, DRD, gen_cases.region_line(REGION, 11, 0))
    assert_region_error(reply)
    assert region_word_bad(filter_model)


def test_both_injections_in_one_write_go_to_their_own_writes():
    filter_model = merged()
    filter_model.write_register(model.REG_CONTROL, ARM_BOTH)
    assert filter_model.read_register(model.REG_CONTROL) == (model.STATUS_OK, 0x1F)

    # The split's fill is the next bank write and its entry the next region write
    address = gen_cases.region_line(REGION, 5, 0)
    bank = model.bank_of(address)
    set_index = model.set_of(address)
    assert_region_error(device(filter_model, DRD, address))
    assert not model.entry_parity_ok(filter_model.ways[(bank, set_index)][0])
    assert region_word_bad(filter_model)
    assert not (filter_model.inject_pending or filter_model.inject_region_pending)

    # The bank error is found from another region index on the same set
    neighbour = address ^ (1 << 12) ^ (1 << 20)
    assert (model.bank_of(neighbour), model.set_of(neighbour)) == (bank, set_index)
    assert model.region_index_of(neighbour) != REGION_INDEX
    reply = host(filter_model, RD_S, 2, neighbour)
    assert (reply.uncorrectable, reply.grant, reply.recalled) == (1, GRANT_NONE, 1)
    assert reply.snoops == [(BISNP_INV_BLK, host_id, address) for host_id in range(4)]
    assert filter_model.ue_count == 2
    assert filter_model.ue_log == 1 << 31 | 1 << 12 | REGION_INDEX


def test_region_error_is_not_logged_after_an_earlier_bank_error():
    filter_model = merged()
    host(filter_model, RD_S, 0, sector_in_set(0))
    filter_model.write_register(model.REG_CONTROL, 0x3F)
    host(filter_model, RD_S, 1, sector_in_set(0, 1))
    assert host(filter_model, RD_E, 2, sector_in_set(0)).uncorrectable == 1
    filter_model.write_register(model.REG_CONTROL, ARM_REGION)
    assert_region_error(device(filter_model, DRD, gen_cases.region_line(REGION, 12, 0)))
    assert_region_error(host(filter_model, RD_NC, 1, gen_cases.region_line(REGION, 13, 0)))
    assert filter_model.ue_count == 3
    assert filter_model.ue_log == 1 << 31 | BANK << 8 | SET


def test_core_reset_disarms_region_injection():
    filter_model = model.SnoopFilter()
    filter_model.write_register(model.REG_CONTROL, ARM_BOTH)
    filter_model.core_reset()
    host(filter_model, RD_S, 0, sector_in_set(0))
    stream(filter_model, REGION, 1, RD_E)
    assert filter_model.merge_count == 1
    assert not region_word_bad(filter_model)
    assert all(model.entry_parity_ok(word) for word in filter_model.ways[(BANK, SET)])


def test_core_reset_clears_a_bad_region_entry():
    filter_model = merged(ARM_REGION)
    filter_model.core_reset()
    assert filter_model.regions == {}
    assert (filter_model.ue_count, filter_model.ue_log) == (0, 0)
    reply = host(filter_model, RD_E, 3, gen_cases.region_line(REGION, 4, 0))
    assert (reply.uncorrectable, reply.grant) == (0, GRANT_E)

    # Arming after the reset works as before
    filter_model.write_register(model.REG_CONTROL, ARM_REGION)
    stream(filter_model, REGION, 1, RD_E)
    assert region_word_bad(filter_model)


def test_ring_reset_leaves_region_injection_armed():
    filter_model = model.SnoopFilter()
    filter_model.write_register(model.REG_CONTROL, ARM_REGION)
    filter_model.ring_reset()
    stream(filter_model, REGION, 1, RD_E)
    assert region_word_bad(filter_model)


def test_region_injection_rearmed_by_the_consuming_write_gives_a_second_error():
    filter_model = model.SnoopFilter()
    filter_model.write_register(model.REG_CONTROL, ARM_REGION)
    filter_model.control_at_next_region_write(ARM_REGION, same_cycle=True)
    stream(filter_model, REGION, 1, RD_E)
    assert region_word_bad(filter_model)
    assert filter_model.inject_region_pending
    stream(filter_model, NEXT_REGION, 2, RD_S)
    assert filter_model.merge_count == 2
    assert region_word_bad(filter_model, REGION_INDEX + 1)
    assert not filter_model.inject_region_pending


def test_writing_zero_leaves_both_injections_armed():
    filter_model = model.SnoopFilter()
    filter_model.write_register(model.REG_CONTROL, ARM_BOTH)

    # Clear merge_enable by a read-modify-write, which writes both fields as 0
    status, value = filter_model.read_register(model.REG_CONTROL)
    assert (status, value) == (model.STATUS_OK, 0x1F)
    filter_model.write_register(model.REG_CONTROL, value & ~0x10)
    assert filter_model.inject_pending and filter_model.inject_region_pending

    # The next bank write and the next region write still take their errors
    host(filter_model, RD_S, 0, sector_in_set(0))
    assert not model.entry_parity_ok(filter_model.ways[(BANK, SET)][0])
    stream(filter_model, REGION, 1, RD_E)
    assert filter_model.merge_count == 0
    filter_model.write_register(model.REG_CONTROL, 0x1F)
    host(filter_model, RD_NC, 0, gen_cases.region_line(NEXT_REGION, 0, 0))
    assert filter_model.merge_count == 1
    assert region_word_bad(filter_model)


def test_bank_injection_skips_a_pass_that_changes_nothing_and_takes_a_merge_take_out():
    filter_model = model.SnoopFilter()
    filter_model.write_register(model.REG_CONTROL, 0x0F)
    stream(filter_model, REGION, 1, RD_E)
    first = gen_cases.region_line(REGION, 0, 0)
    bank = model.bank_of(first)
    set_index = model.set_of(first)
    assert filter_model.ways[(bank, set_index)][0] == model.pack_entry(filter_model.entry_at(first))

    # The read changes nothing, so the merge after it takes the error on its first take-out
    filter_model.write_register(model.REG_CONTROL, 0x3F)
    reply = host(filter_model, RD_NC, 0, gen_cases.region_line(NEXT_REGION, 0, 0))
    assert (reply.uncorrectable, reply.grant) == (0, GRANT_NONE)
    assert filter_model.merge_count == 1
    assert not filter_model.inject_pending
    words = filter_model.ways[(bank, set_index)]
    assert not model.entry_parity_ok(words[0])
    assert all(model.entry_parity_ok(word) for word in words[1:])

    # A request of another region index on that set finds it
    neighbour = first ^ (1 << 12) ^ (1 << 20)
    assert (model.bank_of(neighbour), model.set_of(neighbour)) == (bank, set_index)
    reply = host(filter_model, RD_S, 2, neighbour)
    assert (reply.uncorrectable, reply.grant) == (1, GRANT_NONE)
    assert filter_model.ue_log == 1 << 31 | bank << 8 | set_index


def test_merge_abandoned_on_a_bad_slot_counts_nowhere():
    filter_model = merged()
    filter_model.write_register(model.REG_CONTROL, 0x0F)
    stream(filter_model, OTHER_REGION, 2, RD_E)
    filter_model.write_register(model.REG_CONTROL, 0x0F | 0x40)
    assert_region_error(device(filter_model, DRD, gen_cases.region_line(REGION, 8, 0)))
    before = (filter_model.ue_count, filter_model.ue_log, filter_model.merge_count, filter_model.split_count)
    assert before == (1, 1 << 31 | 1 << 12 | REGION_INDEX, 1, 1)

    # The merge of the other region checks the bad slot, gives up and is not tried again
    filter_model.write_register(model.REG_CONTROL, 0x1F)
    for sector in range(2):
        reply = host(filter_model, RD_S, 0, gen_cases.region_line(NEXT_REGION, sector, 0))
        assert (reply.uncorrectable, reply.grant) == (0, GRANT_S)
        assert filter_model.candidate is None
    after = (filter_model.ue_count, filter_model.ue_log, filter_model.merge_count, filter_model.split_count)
    assert after == before
    assert state(filter_model, gen_cases.region_line(OTHER_REGION, 9, 0)) == ([E, E, E, E], [2])


def test_replay_that_finds_a_region_error_applies_no_effect():
    filter_model = merged()
    tracked = gen_cases.region_line(OTHER_REGION, 5, 0)
    host(filter_model, RD_E, 2, tracked)
    assert state(filter_model, tracked) == ([E, I, I, I], [2])

    # A split at the same index writes the bad entry while the read's recall waits
    filter_model.write_register(model.REG_CONTROL, ARM_REGION)
    split = gen_cases.region_line(REGION, 6, 0)
    filter_model.split_during_next_recall(split)
    reply = host(filter_model, RD_E, 0, tracked)
    assert (reply.uncorrectable, reply.grant, reply.parked, reply.recalled, reply.retry) == (1, GRANT_NONE, 1, 1, 0)
    assert reply.snoops == [(BISNP_INV_BLK, 2, tracked & ~3)]
    assert region_word_bad(filter_model)
    assert filter_model.split_count == 1
    assert filter_model.ue_log == 1 << 31 | 1 << 12 | REGION_INDEX

    # Host 2 stays in the entry as if it had kept the line
    assert state(filter_model, tracked) == ([E, I, I, I], [2])
    assert state(filter_model, split) == ([E, E, E, E], [1])


# Registers

def test_register_reset_values():
    filter_model = model.SnoopFilter()
    expected = {model.REG_ID: model.ID_VALUE, model.REG_CONTROL: 0x1F, model.REG_STATUS: 1}
    for address in range(0x0B):
        assert filter_model.read_register(address) == (model.STATUS_OK, expected.get(address, 0))
    assert filter_model.read_register(0x0B)[0] == model.STATUS_BAD_ADDRESS


def test_only_control_is_writable():
    filter_model = model.SnoopFilter()
    for address in (model.REG_ID, model.REG_STATUS, model.REG_UE_COUNT, model.REG_CORE_RESETS, 0x40):
        assert filter_model.write_register(address, 0xFFFFFFFF) == model.STATUS_BAD_ADDRESS
    assert filter_model.read_register(model.REG_ID) == (model.STATUS_OK, model.ID_VALUE)
    assert filter_model.write_register(model.REG_CONTROL, 0xFFFFFFC5) == model.STATUS_OK
    assert filter_model.read_register(model.REG_CONTROL) == (model.STATUS_OK, 0x05)


def test_disabled_host_is_not_granted_nor_snooped():
    filter_model = prepared((RD_S, 3, 0), (RD_S, 1, 0))
    filter_model.write_register(model.REG_CONTROL, 0x17)
    reply = host(filter_model, RD_E, 3, LINE0)
    assert (reply.grant, reply.retry, reply.snoops) == (GRANT_NONE, 1, [])
    reply = host(filter_model, RD_E, 0, LINE0)
    assert reply.snoops == [(BISNP_INV_BLK, 1, SECTOR)]
    assert state(filter_model) == ([E, I, I, I], [0])
    assert filter_model.retry_count == 1


@pytest.mark.parametrize("opcode", [RD_S, RD_E, RD_NC, WR_NC, WR_WB, EVICT])
def test_disabled_host_gets_a_retry_and_changes_nothing(opcode):
    # Host 0 holds line 0 in S and line 1 in E, so an enabled host's access would recall
    filter_model = prepared((RD_S, 0, 0), (RD_E, 0, 1))
    ways_before = copy.deepcopy(filter_model.ways)
    filter_model.write_register(model.REG_CONTROL, 0x17)
    for line in (0, 1):
        reply = host(filter_model, opcode, 3, LINE0 + line)
        flags = (reply.grant, reply.retry, reply.recalled, reply.parked, reply.uncorrectable)
        assert flags == (GRANT_NONE, 1, 0, 0, 0)
        assert reply.snoops == []
    assert filter_model.ways == ways_before
    assert filter_model.read_register(model.REG_RETRY_COUNT) == (model.STATUS_OK, 2)

    # Enabled again, the host is served with the recall
    filter_model.write_register(model.REG_CONTROL, 0x1F)
    reply = host(filter_model, WR_NC, 3, LINE0)
    assert (reply.retry, reply.snoops) == (0, [(BISNP_INV, 0, LINE0)])


def test_replay_of_a_host_disabled_while_parked_writes_nothing():
    filter_model = prepared((RD_E, 0, 0))
    filter_model.control_before_next_replay(0x17)
    reply = host(filter_model, RD_E, 3, LINE0 + 2)
    flags = (reply.grant, reply.retry, reply.recalled, reply.parked)
    assert flags == (GRANT_NONE, 1, 1, 1)
    assert reply.snoops == [(BISNP_INV_BLK, 0, SECTOR)]
    assert filter_model.retry_count == 1

    # Host 0 stays the owner, so a device read still recalls its data
    assert state(filter_model) == ([E, I, I, I], [0])
    reply = device(filter_model, DRD, LINE0)
    assert reply.snoops == [(BISNP_DATA, 0, LINE0)]


def test_replay_after_a_split_of_a_host_disabled_while_parked_writes_nothing():
    filter_model = model.SnoopFilter()
    stream(filter_model, REGION, 1, RD_E)
    address = gen_cases.region_line(REGION, 6, 1)
    filter_model.control_before_next_replay(0x1B)
    reply = host(filter_model, RD_S, 2, address)
    flags = (reply.grant, reply.retry, reply.recalled, reply.parked)
    assert flags == (GRANT_NONE, 1, 0, 1)
    assert reply.snoops == []

    # The split has taken place, and host 2 is not added to the sector
    assert filter_model.split_count == 1
    assert state(filter_model, address) == ([E, E, E, E], [1])


def test_disabled_host_errors_come_first():
    filter_model = model.SnoopFilter()
    filter_model.write_register(model.REG_CONTROL, 0x17)
    reply = host(filter_model, RD_S, 3, LINE0 | (1 << 29))
    assert (reply.address_error, reply.retry) == (1, 0)
    reply = host(filter_model, 6, 3, LINE0)
    assert (reply.opcode_error, reply.retry) == (1, 0)
    assert filter_model.retry_count == 0


def test_counters_follow_events():
    filter_model = model.SnoopFilter()
    stream(filter_model, REGION, 1, RD_E)
    host(filter_model, RD_S, 0, gen_cases.region_line(REGION, 2, 0))
    filter_model.stray_response()
    readings = {address: filter_model.read_register(address)[1] for address in range(0x0B)}
    assert readings[model.REG_MERGE_COUNT] == 1
    assert readings[model.REG_SPLIT_COUNT] == 1
    assert readings[model.REG_RECALL_COUNT] == 1
    assert readings[model.REG_DROP_COUNT] == 1
    assert readings[model.REG_RETRY_COUNT] == 0


def test_ue_count_saturates_and_recall_count_wraps():
    filter_model = model.SnoopFilter()
    filter_model.ue_count = model.MASK32
    filter_model._log_error(0)
    assert filter_model.ue_count == model.MASK32
    filter_model.recall_count = model.MASK32
    assert filter_model._recall(BISNP_INV, 1, LINE0)
    assert filter_model.recall_count == 0


def test_core_reset_clears_filter_and_is_reported():
    filter_model = prepared((RD_E, 0, 0))
    filter_model.write_register(model.REG_CONTROL, 0x01)
    filter_model.core_reset()
    assert filter_model.ways == {}
    assert filter_model.read_register(model.REG_CONTROL)[1] == 0x1F
    assert filter_model.read_register(model.REG_STATUS)[1] == 1 | 2 | 1 << 2
    assert filter_model.read_register(model.REG_STATUS)[1] == 1 | 1 << 2
    for _ in range(258):
        filter_model.core_reset()
    assert filter_model.read_register(model.REG_CORE_RESETS)[1] == 259 & 0xFF
    filter_model.core_reset()
    filter_model.ring_reset()
    assert filter_model.read_register(model.REG_CORE_RESETS)[1] == 260 & 0xFF
    assert filter_model.read_register(model.REG_STATUS)[1] == 1 | (260 & 3) << 2
    filter_model.full_reset()
    assert filter_model.read_register(model.REG_CORE_RESETS)[1] == 0
    assert filter_model.read_register(model.REG_STATUS)[1] == 1


def test_parity_invalidation_keeps_nru():
    filter_model = model.SnoopFilter()
    for number in range(4):
        host(filter_model, RD_S, number, sector_in_set(number))
    filter_model.write_register(model.REG_CONTROL, 0x3F)
    host(filter_model, RD_S, 0, sector_in_set(3, 1))
    assert host(filter_model, RD_S, 1, sector_in_set(2)).uncorrectable == 1
    words = filter_model.ways[(BANK, SET)]
    assert words[0] == 0
    assert [model.unpack_entry(word).nru for word in words] == [0, 0, 0, 1]


# Generated cases and the checker

def test_checker_passes_generated_case():
    case = gen_cases.basic_case()
    assert model.check(case.stim + [0], case.expect) == []


def test_checker_rejects_a_bad_expectation():
    case = gen_cases.eviction_case()
    bad = list(case.expect)
    step = next(index for index, word in enumerate(bad) if (word >> 96) & 0xF)
    bad[step] ^= 1 << 106
    problems = model.check(case.stim + [0], bad)
    assert problems and f"step {step}:" in problems[0]
    bad = list(case.expect)
    bad[3] ^= 1 << 89
    assert model.check(case.stim + [0], bad)
    assert model.check(case.stim + [0], case.expect[:-1])


def test_random_case_keeps_invariants_and_covers_events():
    case = gen_cases.random_case()
    assert len(case.stim) <= gen_cases.MAX_STEPS
    assert case.model.check_invariants() == []
    for counter in ("recall_count", "victim_count", "merge_count", "split_count"):
        assert getattr(case.model, counter) > 0, counter


@pytest.mark.parametrize("build", gen_cases.CASES, ids=lambda build: build.__name__)
def test_committed_cases_are_current(build):
    case = build()
    stim_text, expect_text = case.texts()
    folder = gen_cases.CASE_FOLDER
    stim_path = folder / f"{case.name}.stim"
    expect_path = folder / f"{case.name}.expect"
    assert stim_path.read_text() == stim_text, "regenerate the cases"
    assert expect_path.read_text() == expect_text, "regenerate the cases"
    assert model.check(gen_cases.read_words(stim_path), gen_cases.read_words(expect_path)) == []

# Reference model tests

import filecmp
import random
import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

import tcu_model as model
from tcu_model import FIXED, INCR, WRAP, OKAY, SLVERR, Burst

CASES = REPOSITORY / "tests" / "cases"
CASE_FILES = ["model_config.hex", "model_tags.hex", "model_bursts.hex"]


def read(addr, len, size, burst=INCR, cache=0b0011, id=0x10, ptag=0):
    return Burst(False, id, addr, len, size, burst, cache, ptag)


def write(addr, len, size, burst=INCR, cache=0b0011, id=0x10, ptag=0):
    return Burst(True, id, addr, len, size, burst, cache, ptag)


def granule_range(first, last):
    return list(range(first, last + 1, 16))


# Granule sets

def test_narrow_incr_granules():
    assert model.granule_addresses(read(0x10300, 255, 0)) == granule_range(0x10300, 0x103F0)
    assert model.granule_addresses(read(0x4000, 7, 1)) == [0x4000]
    assert model.granule_addresses(read(0x4008, 3, 2)) == [0x4000, 0x4010]


def test_unaligned_incr_granules():
    assert model.beat_bytes(read(0x1003, 3, 2)) == [
        (0x1003, 0x1003), (0x1004, 0x1007), (0x1008, 0x100B), (0x100C, 0x100F)]
    assert model.granule_addresses(read(0x1003, 3, 2)) == [0x1000]
    assert model.granule_addresses(read(0x10F4, 1, 4)) == [0x10F0, 0x1100]


def test_wrap_granules():
    burst = read(0x1030, 3, 4, WRAP)
    assert [low for low, _ in model.beat_bytes(burst)] == [0x1030, 0x1000, 0x1010, 0x1020]
    assert model.granule_addresses(burst) == granule_range(0x1000, 0x1030)
    assert model.granule_addresses(read(0x2038, 15, 2, WRAP)) == granule_range(0x2000, 0x2030)
    assert model.granule_addresses(read(0x2006, 1, 1, WRAP)) == [0x2000]


def test_fixed_granules():
    assert model.granule_addresses(read(0x3010, 15, 4, FIXED)) == [0x3010]
    assert model.beat_bytes(read(0x300D, 1, 3, FIXED)) == [(0x300D, 0x300F)] * 2
    assert model.granule_addresses(write(0x300D, 1, 3, FIXED)) == [0x3000]


def test_granules_match_closed_form():
    rng = random.Random(7)
    checked = 0
    while checked < 3000:
        kind = rng.choice([FIXED, INCR, WRAP])
        size = rng.randrange(5)
        length = rng.choice([1, 3, 7, 15]) if kind == WRAP else rng.randrange(16 if kind == FIXED else 256)
        burst = read(rng.randrange(1 << 40), length, size, kind)
        if kind == WRAP:
            burst = read(burst.addr & ~((1 << size) - 1), length, size, kind)
        if model.axi_violation(burst):
            continue
        size_mask = (1 << size) - 1
        length_bytes = length << size
        if kind == FIXED:
            first, last = burst.addr, burst.addr | size_mask
        elif kind == WRAP:
            wrap_mask = length_bytes | size_mask
            first, last = burst.addr & ~wrap_mask, burst.addr | wrap_mask
        else:
            first, last = burst.addr, (burst.addr | size_mask) + length_bytes
        assert model.granule_addresses(burst) == granule_range(first & ~15, last & ~15), burst
        checked += 1


def test_axi_rules_enforced():
    assert model.axi_violation(read(0xFF0, 1, 4)) == "burst crosses a 4 KB boundary"
    assert model.axi_violation(read(0x1000, 2, 4, WRAP)) == "WRAP length not 2, 4, 8 or 16"
    assert model.axi_violation(read(0x1002, 3, 2, WRAP)) == "WRAP start not aligned to the size"
    assert model.axi_violation(read(0x1000, 16, 4, FIXED)) == "FIXED longer than 16 beats"
    assert model.axi_violation(read(0x1000, 0, 5)) == "size wider than the data bus"
    assert model.axi_violation(read(0x1000, 255, 4)) is None
    with pytest.raises(ValueError):
        model.check(model.Config(), model.TagStorage(0), read(0xFF0, 1, 4))


# Chunks and lookups

def test_chunk_masks():
    chunks = model.chunk_masks(model.granule_addresses(read(0x1F0, 31, 4)))
    assert chunks == [model.Lookup(0x000, 0x8000_0000), model.Lookup(0x200, 0x7FFF_FFFF)]

    chunks = model.chunk_masks(model.granule_addresses(read(0x5000, 255, 4)))
    assert [chunk.addr for chunk in chunks] == list(range(0x5000, 0x6000, 0x200))
    assert all(chunk.mask == 0xFFFF_FFFF for chunk in chunks)
    assert [chunk.slice for chunk in chunks] == [2, 2, 2, 2, 3, 3, 3, 3]

    chunks = model.chunk_masks(model.granule_addresses(read(0x1C0, 3, 4, WRAP)))
    assert chunks == [model.Lookup(0x000, 0xF000_0000)]


# Read sub-bursts

def test_byte_read_of_256_beats_splits_every_32_beats():
    assert model.sub_bursts(read(0x1000, 255, 0)) == [
        (0x1000 + 32 * index, 31) for index in range(8)]
    assert model.sub_bursts(read(0x11F0, 255, 0)) == (
        [(0x11F0, 15)] + [(0x1200 + 32 * index, 31) for index in range(7)] + [(0x12E0, 15)])


def test_full_page_read_splits_at_chunks():
    assert model.sub_bursts(read(0x3000, 255, 4)) == [
        (0x3000 + 0x200 * index, 31) for index in range(8)]


def test_non_modifiable_short_read_never_split():
    assert model.sub_bursts(read(0x1F0, 1, 4, cache=0b0000)) == [(0x1F0, 1)]
    assert model.sub_bursts(read(0x1E0, 15, 4, cache=0b0001)) == [(0x1E0, 15)]
    assert model.sub_bursts(read(0x1E0, 16, 4, cache=0b0000)) == [(0x1E0, 1), (0x200, 14)]
    assert model.sub_bursts(read(0x1F0, 1, 4, cache=0b0010)) == [(0x1F0, 0), (0x200, 0)]


def test_unaligned_first_sub_burst_keeps_address():
    assert model.sub_bursts(read(0x1F4, 2, 4)) == [(0x1F4, 0), (0x200, 1)]


def test_writes_wrap_and_fixed_never_split():
    assert model.sub_bursts(write(0x3000, 255, 4)) == [(0x3000, 255)]
    assert model.sub_bursts(read(0x1F0, 15, 4, WRAP)) == [(0x1F0, 15)]
    assert model.sub_bursts(read(0x1F0, 15, 4, FIXED)) == [(0x1F0, 15)]


# Window and modes

WINDOW = model.Config(tag_base=0x8000, chk_base=0x10000, chk_limit=0x20000,
                      master_mode=0b11_10_01_00)


def test_window_edges():
    storage = model.TagStorage(WINDOW.tag_base)
    checked = [model.check(WINDOW, storage, read(address, 0, 4, id=0x10)).checked
               for address in (0xFFF0, 0x10000, 0x1FFF0, 0x20000)]
    assert checked == [False, True, True, False]


def test_empty_window_checks_nothing():
    empty = model.Config(chk_base=0x20000, chk_limit=0x20000, master_mode=0xFFFF_FFFF)
    assert not empty.checks(read(0x20000, 0, 4))
    reversed_window = model.Config(chk_base=0x30000, chk_limit=0x20000, master_mode=0xFFFF_FFFF)
    assert not reversed_window.checks(read(0x28000, 0, 4))


def test_master_modes():
    assert [WINDOW.mode(master << 4) for master in range(5)] == [0, 1, 2, 3, 0]
    assert [WINDOW.enforce(master << 4) for master in range(4)] == [False, True, False, True]
    assert not WINDOW.checks(read(0x10000, 0, 4, id=0x0F))
    assert WINDOW.checks(read(0x10000, 0, 4, id=0x3F))


# Tag storage layout

def test_tag_storage_layout():
    storage = model.TagStorage(0x1_0000_0040, lines=2)
    storage.set_tag(0x000, 0x3)
    storage.set_tag(0x010, 0xA)
    storage.set_tag(0x7F0, 0x5)
    storage.set_tag(0x800, 0xC)
    beats = storage.beats()
    assert len(beats) == 8
    assert beats[0] & 0xFF == 0xA3
    assert beats[3] >> 120 == 0x50
    assert beats[4] & 0xFF == 0x0C
    assert storage.line_address(1) == 0x1_0000_0080
    assert storage.tag(0x1000) == 0


# Outcomes

def painted(tag, first, last, config=WINDOW):
    storage = model.TagStorage(config.tag_base, lines=64)
    for granule in range(first, last + 1, 16):
        storage.set_tag(granule, tag)
    return storage


def test_pass_in_every_mode():
    storage = painted(0x6, 0x10000, 0x10FF0)
    for id in (0x00, 0x10, 0x20, 0x30):
        outcome = model.check(WINDOW, storage, write(0x10000, 255, 4, id=id, ptag=0x6))
        assert outcome.passed and not outcome.fault
        assert outcome.response == OKAY and outcome.issued
    assert len(model.check(WINDOW, storage, read(0x10000, 255, 4, ptag=0x6)).lookups) == 8


def test_enforce_drops_write_and_zeroes_read():
    storage = painted(0x6, 0x10000, 0x10FF0)
    failed_write = model.check(WINDOW, storage, write(0x10000, 3, 4, id=0x10, ptag=0x7))
    assert failed_write.response == SLVERR and not failed_write.issued
    failed_read = model.check(WINDOW, storage, read(0x10000, 3, 4, id=0x31, ptag=0x7))
    assert failed_read.response == SLVERR and failed_read.issued and failed_read.zero_data
    assert failed_read.sub_bursts == ((0x10000, 3),)


def test_log_only_passes_and_logs():
    storage = painted(0x6, 0x10000, 0x10FF0)
    outcome = model.check(WINDOW, storage, write(0x10000, 3, 4, id=0x2C, ptag=0x7))
    assert outcome.fault and outcome.response == OKAY and outcome.issued
    assert not outcome.zero_data


def test_off_master_never_faults():
    storage = painted(0x6, 0x10000, 0x10FF0)
    outcome = model.check(WINDOW, storage, write(0x10000, 3, 4, id=0x05, ptag=0x7))
    assert not outcome.checked and not outcome.fault and outcome.lookups == ()


def test_single_granule_failure_at_chunk_end():
    storage = painted(0x6, 0x10000, 0x10FF0)
    storage.set_tag(0x103F0, 0x9)
    outcome = model.check(WINDOW, storage, read(0x10200, 63, 4, ptag=0x6))
    assert outcome.failing == (0x103F0,)
    assert outcome.fault_entries == (
        model.FaultEntry(0x103F0, 0x10, False, model.CAUSE_MISMATCH, 0x6, 0x9),)


def test_fault_address_is_lowest_failing_granule_of_a_chunk():
    storage = painted(0x6, 0x10000, 0x10FF0)
    storage.set_tag(0x10230, 0x1)
    storage.set_tag(0x10250, 0x1)
    storage.set_tag(0x10610, 0x2)
    outcome = model.check(WINDOW, storage, write(0x10000, 255, 4, id=0x11, ptag=0x6))
    assert outcome.fault_addresses == {0x10230, 0x10610}
    assert len(outcome.failing) == 3


def test_unmasked_granules_do_not_fail():
    storage = painted(0x6, 0x10000, 0x10FF0)
    storage.set_tag(0x10010, 0x1)
    assert model.check(WINDOW, storage, read(0x10000, 15, 4, FIXED, ptag=0x6)).passed
    assert not model.check(WINDOW, storage, read(0x10000, 1, 4, ptag=0x6)).passed


def test_fetch_error_fails_whole_chunks():
    storage = painted(0x6, 0x10000, 0x10FF0)
    storage.fetch_errors.add(0x10800 >> 11)
    outcome = model.check(WINDOW, storage, read(0x107F0, 2, 4, ptag=0x6))
    assert outcome.failing == (0x10800, 0x10810)
    assert outcome.fault_entries == (
        model.FaultEntry(0x10800, 0x10, False, model.CAUSE_FETCH_ERROR, 0x6, 0),)


# Fault record

def fault(addr, id=0x10, atag=0x3):
    return model.FaultEntry(addr, id, True, model.CAUSE_MISMATCH, 0x6, atag)


def test_first_fault_is_kept():
    record = model.FaultRecord()
    record.log(fault(0x1230))
    assert record.status == 0x0001_0001
    record.log(fault(0x4560))
    assert record.status == 0x0002_0003
    assert record.addr == 0x1230
    assert record.info == 0x36_0110


def test_count_saturates():
    record = model.FaultRecord()
    for _ in range(0x1_0002):
        record.log(fault(0x10))
    assert record.count == 0xFFFF and record.valid and record.overflow


def test_clear_takes_effect_before_fault_in_same_cycle():
    record = model.FaultRecord()
    record.log(fault(0x1230))
    record.log(fault(0x4560))
    record.cycle(fault=fault(0x7890), clear=True)
    assert record.status == 0x0001_0001
    assert record.addr == 0x7890


def test_clear_through_register():
    registers = model.Registers()
    registers.fault_record.log(fault(0x12_3456_7890))
    registers.write(0x01, 1)
    assert registers.fault_irq
    assert registers.read(0x11) == (0x3456_7890, False)
    assert registers.read(0x12) == (0x12, False)
    registers.write(0x10, 0x2)
    assert registers.read(0x10) == (0x0001_0001, False)
    registers.write(0x10, 0x1)
    assert registers.read(0x10) == (0, False)
    assert not registers.fault_irq


# Registers

def test_register_reset_values():
    registers = model.Registers()
    for address, register in model.REGISTERS.items():
        assert registers.read(address) == (register.reset, False), register.name


def test_register_read_masks():
    registers = model.Registers()
    for address, register in model.REGISTERS.items():
        registers.write(address, 0xFFFF_FFFF)
        data, error = registers.read(address)
        assert not error
        if register.access == "RW":
            assert data == register.read_mask, register.name
        elif register.access in ("RO", "WO", "RW1C"):
            assert data == register.reset, register.name
    assert registers.config == model.Config(0xFF_FFFF_FFC0, 0xFF_FFFF_F000,
                                            0xFF_FFFF_F000, 0xFFFF_FFFF)
    assert registers.invalidates == 1


def test_unmapped_registers_answer_error():
    registers = model.Registers()
    for address in (0x03, 0x0B, 0x0F, 0x15, 0xFF):
        assert registers.read(address) == (0, True)
        assert registers.write(address, 1) is True


def test_parity_errors_clear_on_any_write():
    registers = model.Registers()
    registers.add_parity_errors(0x1_0000)
    assert registers.read(0x14) == (0xFFFF, False)
    registers.write(0x14, 0)
    assert registers.read(0x14) == (0, False)


# Ordering

def test_same_id_responses_in_order():
    storage = painted(0x6, 0x10000, 0x10FF0)
    passing = model.check(WINDOW, storage, write(0x10000, 0, 4, id=0x10, ptag=0x6))
    failing = model.check(WINDOW, storage, write(0x10100, 0, 4, id=0x10, ptag=0x7))
    accepted = [passing, failing]
    good = [model.Response(True, 0x10, OKAY), model.Response(True, 0x10, SLVERR)]
    assert model.response_order_is_legal(accepted, good) == (True, "")
    legal, reason = model.response_order_is_legal(accepted, good[::-1])
    assert not legal and "expected 0" in reason


def test_different_ids_and_directions_free():
    accepted = [write(0x100, 0, 4, id=0x10), write(0x200, 0, 4, id=0x11),
                read(0x300, 1, 4, id=0x10), read(0x400, 0, 4, id=0x11)]
    observed = [model.Response(False, 0x10, last=False), model.Response(False, 0x11),
                model.Response(True, 0x11), model.Response(False, 0x10),
                model.Response(True, 0x10)]
    assert model.response_order_is_legal(accepted, observed) == (True, "")
    assert model.completion_order_is_legal(accepted, [3, 1, 2, 0])


def test_same_id_reads_do_not_interleave():
    accepted = [read(0x100, 1, 4, id=0x20), read(0x200, 1, 4, id=0x20)]
    observed = [model.Response(False, 0x20, last=True)]
    legal, reason = model.response_order_is_legal(accepted, observed)
    assert not legal and "RLAST 1" in reason
    assert not model.completion_order_is_legal(accepted, [1, 0])


def test_missing_and_extra_responses():
    accepted = [write(0x100, 0, 4, id=0x10)]
    assert model.response_order_is_legal(accepted, [])[0] is False
    extra = [model.Response(True, 0x10), model.Response(True, 0x10)]
    assert model.response_order_is_legal(accepted, extra)[0] is False


def test_failing_read_data_is_zero():
    storage = painted(0x6, 0x10000, 0x10FF0)
    outcome = model.check(WINDOW, storage, read(0x10000, 0, 4, id=0x10, ptag=0x7))
    bad = [model.Response(False, 0x10, SLVERR, data=0x55)]
    assert model.response_order_is_legal([outcome], bad)[0] is False
    good = [model.Response(False, 0x10, SLVERR, data=0)]
    assert model.response_order_is_legal([outcome], good) == (True, "")


def test_noc_write_order_skips_dropped_writes():
    storage = painted(0x6, 0x10000, 0x10FF0)
    outcomes = [model.check(WINDOW, storage, burst) for burst in (
        write(0x10000, 0, 4, id=0x12, ptag=0x6), read(0x10000, 0, 4, ptag=0x6),
        write(0x10000, 0, 4, id=0x10, ptag=0x1), write(0x10000, 0, 4, id=0x21, ptag=0x1))]
    assert model.noc_write_order(outcomes) == [0, 3]


# Case files

def parse_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// generated by model/make_cases.py")
    return [int(line, 16) for line in lines[1:]]


def field(word, low, width):
    return word >> low & ((1 << width) - 1)


def test_case_files_are_current(tmp_path):
    print(f"regenerating case files into {tmp_path}")
    subprocess.run([sys.executable, str(REPOSITORY / "model" / "make_cases.py"),
                    "--out", str(tmp_path)], check=True, cwd=REPOSITORY)
    for name in CASE_FILES:
        assert filecmp.cmp(tmp_path / name, CASES / name, shallow=False), name


def test_case_files_agree_with_model():
    config_words = parse_hex(CASES / "model_config.hex")
    tag_beats = parse_hex(CASES / "model_tags.hex")
    burst_words = parse_hex(CASES / "model_bursts.hex")
    assert len(config_words) == 8 and config_words[7] == 0
    assert config_words[4] == len(burst_words) <= 1024
    assert config_words[6] == len(tag_beats) <= 4096

    config = model.Config(*config_words[:4])
    storage = model.TagStorage(config.tag_base, lines=len(tag_beats) // 4)
    storage.image[:] = b"".join(beat.to_bytes(16, "little") for beat in tag_beats)

    faults = 0
    beats = 0
    for word in burst_words:
        burst = Burst(write=bool(field(word, 0, 1)), id=field(word, 1, 8),
                      addr=field(word, 9, 40), len=field(word, 49, 8),
                      size=field(word, 57, 3), burst=field(word, 60, 2),
                      cache=field(word, 62, 4), ptag=field(word, 66, 4))
        outcome = model.check(config, storage, burst)
        assert field(word, 70, 2) == outcome.response
        assert field(word, 72, 1) == int(outcome.fault)
        assert word >> 81 == 0
        faults += outcome.fault
        beats += burst.beats
    assert config_words[5] == faults
    assert beats < 20000

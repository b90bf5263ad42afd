import dpm_model as model
import dpm_signals as signals
import gen_cases

WIDTH = 16


def scenario(seed=1):
    sc = gen_cases.Scenario('test', seed, WIDTH)
    gen_cases.prologue(sc)
    return sc


def weather(sc):
    return [signals.random_weather(sc.rng) for _ in range(4)]


def simulate(sc, cycles):
    result = model.Model(sc.stimulus, WIDTH)
    result.run(cycles)
    assert result.warnings == []
    return result


def gate_cycles(result):
    return [cycle for _, last, cycle in result.records if not last]


def test_sustained_groups_give_one_gate_per_64_cycles():
    sc = scenario()
    for group in range(8):
        sc.group(gen_cases.cells_of(group), weather(sc), gap=gen_cases.first_gap(sc) if group == 0 else 0)
    result = simulate(sc, 7000)
    cycles = gate_cycles(result)
    assert len(cycles) == 32
    assert (cycles[20] - cycles[4]) / 16 == 64
    assert all(later - earlier >= model.Timing.MOMENT_SPACING for earlier, later in zip(cycles, cycles[1:]))
    sequences = [data >> 48 for data, last, _ in result.records if not last]
    assert sequences == list(range(32))
    cells = [data & 0xFFF for data, last, _ in result.records if not last]
    assert cells == [cell for group in range(8) for cell in gen_cases.cells_of(group)]


def test_flush_needs_sixteen_idle_cycles_after_the_group():
    flushes = {}
    for gap in (15, 16):
        sc = scenario()
        sc.group(gen_cases.cells_of(0), weather(sc), gap=gen_cases.first_gap(sc))
        sc.group(gen_cases.cells_of(1), weather(sc), gap=gap)
        result = simulate(sc, 5200)
        flushes[gap] = [edge for edge, kind in result.events if kind == 'flush']
        assert len(result.accepted) == 512
    assert len(flushes[15]) == 1
    assert len(flushes[16]) == 2


def test_early_tlast_pads_and_drops_the_group():
    sc = scenario()
    sc.group([1, 2, 3, 4], weather(sc), gap=gen_cases.first_gap(sc))
    sc.group([5, 6, 7, 8], weather(sc), early=100)
    sc.group([9, 10, 11, 12], weather(sc))
    sc.read(gen_cases.FRAME_ERRORS, 1000)
    result = simulate(sc, 6000)
    accepted = result.accepted
    early = accepted[256 + 100]
    assert accepted[256 + 101] - early == 256 - 100
    cells = [data & 0xFFF for data, last, _ in result.records if not last]
    assert cells == [1, 2, 3, 4, 9, 10, 11, 12]
    assert sc.stimulus.regs[-1].rdata == 1


def test_pause_before_the_last_beats_keeps_the_group():
    sc = scenario()
    sc.group(gen_cases.cells_of(0), weather(sc), gap=gen_cases.first_gap(sc), inner={253: 30, 255: 100})
    sc.group(gen_cases.cells_of(1), weather(sc), inner={254: 18})
    sc.group(gen_cases.cells_of(2), weather(sc))
    result = simulate(sc, 6000)
    cells = [data & 0xFFF for data, last, _ in result.records if not last]
    assert cells == gen_cases.cells_of(0) + gen_cases.cells_of(1) + gen_cases.cells_of(2)


def test_bad_dwells_hold_the_buffer_port():
    cycles = {}
    for bad_writes in (True, False):
        sc = scenario()
        sc.group([1, 2, 3, 4], weather(sc), gap=gen_cases.first_gap(sc))
        sc.group([5, 6, 7, 8], weather(sc), early=200)
        sc.group([9, 10, 11, 12], weather(sc))
        result = model.Model(sc.stimulus, WIDTH)
        if not bad_writes:
            for partition in result.partitions:
                partition.write_at = lambda edge, partition=partition: any(
                    block.good for block, _ in partition.writes.get(edge, []))
        result.run(6000)
        assert result.warnings == []
        cycles[bad_writes] = gate_cycles(result)
    assert cycles[True] != cycles[False]
    assert [later >= earlier for earlier, later in zip(cycles[False], cycles[True])] == [True] * 8


def test_full_fifo_drops_whole_records():
    sc = scenario()
    for group in range(36):
        sc.group(gen_cases.cells_of(group, 0, 32), weather(sc), gap=gen_cases.first_gap(sc) if group == 0 else 0)
    sc.ready(0, 0)
    sc.ready(13000, 1)
    result = simulate(sc, 15000)
    dropped = [gate['sequence'] for gate in result.gates if gate['dropped']]
    kept = [data >> 48 for data, last, _ in result.records if not last]
    assert dropped and len(kept) + len(dropped) == 144
    assert kept[:model.FIFO_DEPTH // 2] == list(range(model.FIFO_DEPTH // 2))
    assert set(kept).isdisjoint(dropped)
    assert kept == sorted(kept)
    assert [last for _, last, _ in result.records] == [0, 1] * len(kept)
    assert result.drops_count == len(dropped)


def test_register_write_read_and_reset_values():
    sc = gen_cases.Scenario('test', 1, WIDTH)
    sc.power_on()
    sc.read(gen_cases.ID)
    sc.read(gen_cases.NOISE_THR)
    sc.write(gen_cases.NOISE_THR, 0x1A5)
    sc.read(gen_cases.NOISE_THR)
    sc.read(0x0007)
    simulate(sc, 1500)
    values = [access.rdata for access in sc.stimulus.regs if not access.we]
    assert values == [model.ID_VALUE, 0x20, 0xA5, 0]
    performed = [access.performed for access in sc.stimulus.regs]
    assert performed == sorted(performed) and min(performed) > 0


def test_core_reset_holds_an_access_until_it_ends():
    sc = gen_cases.Scenario('test', 1, WIDTH)
    sc.power_on()
    sc.write(gen_cases.CLUTTER_GAIN, 0x33)
    sc.read(gen_cases.CLUTTER_GAIN, 100)
    probe = model.Model(sc.stimulus, WIDTH).run(1500)
    assert probe.warnings == []
    performed = sc.stimulus.regs[-1].performed
    # the logic enters reset at the third edge after the fall, one edge before the read's perform edge
    start, end = sc.reset(0, model.core_edge_time(performed - 4) + 300)
    for access in sc.stimulus.regs:
        access.performed = -1
    simulate(sc, 1500)
    read = sc.stimulus.regs[-1]
    assert model.core_edge_time(read.performed) > end
    assert read.rdata == 0x40


def test_access_ahead_of_the_core_logic_reset_is_performed():
    sc = gen_cases.Scenario('test', 1, WIDTH)
    sc.power_on()
    sc.write(gen_cases.CLUTTER_GAIN, 0x33)
    sc.read(gen_cases.CLUTTER_GAIN, 100)
    probe = model.Model(sc.stimulus, WIDTH).run(1500)
    assert probe.warnings == []
    performed = sc.stimulus.regs[-1].performed
    # the logic enters reset at the third edge after the fall, one edge after the read's perform edge
    sc.reset(0, model.core_edge_time(performed - 2) + 300)
    for access in sc.stimulus.regs:
        access.performed = -1
    simulate(sc, 1500)
    read = sc.stimulus.regs[-1]
    assert read.performed == performed
    assert read.rdata == 0x33


def test_register_reset_cuts_an_access_before_the_core_sees_it():
    sc = gen_cases.Scenario('test', 1, WIDTH)
    sc.power_on()
    sc.write(gen_cases.NOTCH, 9, 20)
    sc.read(gen_cases.NOTCH, 60)
    sc.reset(1, model.reg_edge_time(20) + 700)
    simulate(sc, 1500)
    write, read = sc.stimulus.regs
    assert write.abandoned and write.performed == -1
    assert read.rdata == 2


def test_case_files_carry_the_header_and_end_word(tmp_path):
    sc = scenario()
    sc.group(gen_cases.cells_of(0), weather(sc), gap=gen_cases.first_gap(sc))
    result = sc.finish(5000)
    gen_cases.write_case(str(tmp_path), sc, result)
    for name in ('beats.hex', 'ready.hex', 'regs.hex', 'resets.hex', 'records.hex', 'limits.hex'):
        lines = (tmp_path / name).read_text().splitlines()
        assert lines[0] == gen_cases.HEADER
        assert set(lines[-1]) == {'f'}
        assert all(len(line) == len(lines[-1]) for line in lines[1:])
    records = (tmp_path / 'records.hex').read_text().splitlines()[1:-1]
    assert len(records) == 8
    assert int(records[1], 16) >> 64 & 1 == 1


def test_generation_is_repeatable():
    first = gen_cases.build('width', WIDTH)[1].records
    second = gen_cases.build('width', WIDTH)[1].records
    assert first == second


def test_unwritten_shadow_entries_are_not_checked():
    sc = gen_cases.Scenario('test', 1, WIDTH)
    sc.power_on()
    sc.read(gen_cases.WINDOW + 7)
    sc.write(gen_cases.WINDOW + 8, 0xBEEF)
    sc.read(gen_cases.WINDOW + 8)
    simulate(sc, 1000)
    unknown, _, known = sc.stimulus.regs
    assert not unknown.known
    assert known.known and known.rdata == 0xBEEF


def test_map_read_sees_updates_in_order():
    sc = scenario()
    sc.write(gen_cases.SMOOTH, 0)
    dwells = [signals.constant_dwell(complex(20000, 0), complex(20000, 0))] * 4
    sc.group([77, 77, 77, 77], dwells, gap=gen_cases.first_gap(sc))
    sc.read(gen_cases.MAP + 77, 900)
    sc.read(gen_cases.MAP_HI)
    result = simulate(sc, 6000)
    flag, power = result.map[77]
    assert power > 0
    read, high = sc.stimulus.regs[-2:]
    assert read.rdata == power & 0xFFFFFFFF
    assert high.rdata == (power >> 32) | flag << 6

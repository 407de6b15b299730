import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import quagga_tdc_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def case_files():
    failures = []
    paths = sorted(CASES.glob("*.case"))
    if not paths:
        failures.append(f"no case files in {CASES}")
    for path in paths:
        case = model.read_case(path)
        if not case.expected:
            failures.append(f"{path.name}: no expected words")
            continue
        frames, counters = model.run(case)
        failures += [f"{path.name}: {failure}" for failure in model.check(case, frames, counters)]
    return failures


def single_pulse(trail_after):
    case = model.Case()
    case.strobes[0, 100] = [0, None]
    case.strobes[0, 100 + trail_after] = [None, 0]
    case.l1a.append(399)
    frames, _ = model.run(case)
    return frames[0].hits


def timeout_band():
    failures = []
    paired = single_pulse(16)
    if len(paired) != 1 or paired[0].code != model.CODE_WIDE or paired[0].alternative:
        failures.append("trailing edge at 16 cycles is not a code 2 hit")
    undecided = single_pulse(18)
    if len(undecided) != 1 or not undecided[0].alternative or undecided[0].alternative.code != model.CODE_UNPAIRED:
        failures.append("trailing edge at 18 cycles is not marked undecided against code 3")
    late = single_pulse(23)
    if len(late) != 1 or late[0].code != model.CODE_UNPAIRED or late[0].alternative:
        failures.append("trailing edge at 23 cycles does not leave a code 3 hit")
    return failures


def modular_window():
    expected = {4089: False, 4090: True, 4095: True, 0: True, 4: True, 5: False}
    return [f"coarse time {time} in window 4090 + 10 is {not inside}"
            for time, inside in expected.items() if model.in_window(time, 4090, 10) != inside]


def bank_order():
    header, trailer = 0x00000009, 0x0000001B
    bank0 = [0x08000000, 0x10000000]
    bank1 = [0x40000000]
    failures = []
    if not model.same_frames([header, *bank0, *bank1, trailer], [header, bank0[0], bank1[0], bank0[1], trailer]):
        failures.append("interleaving of two banks is rejected")
    if model.same_frames([header, *bank0, trailer], [header, bank0[1], bank0[0], trailer]):
        failures.append("swapped order within one bank is accepted")
    return failures


def retention(config, accepts, finished, writes, cycles, change=None):
    """Runs the retirement rule over a bank, with the configuration of change = (cycle, config) from that
    cycle on; yields (now, retained lead cycles)."""
    bank = []
    for now in range(cycles):
        if change and now == change[0]:
            config = change[1]
        bank += [lead for lead, write in writes if write == now]
        unfinished = [accept for accept in accepts if accept.cycle <= now < finished[accept.cycle]]
        reference = model.retirement_reference(now, unfinished, config)
        coarse = [config.coarse_at(lead) for lead in bank]
        count = len(coarse)
        model.retire(coarse, reference)
        del bank[:count - len(coarse)]
        yield now, bank


def stalled_search():
    # a hit every 50 cycles, every other one written 90 cycles late; the search of
    # the accept at 3000 is held open until 6000 by a full derandomizer
    config = model.Config(offset=1023, width=255)
    writes = [(lead, lead + (90 if lead % 100 else 10)) for lead in range(0, 7000, 50)]
    accept = model.Accept(3000, 3000 - 1023, 3000 - 1023 + 255, 0, 0)
    failures = []
    if model.search_end(accept, 6000) != (3768, True):
        failures.append(f"search held to 6000 ends as {model.search_end(accept, 6000)}")
    if model.search_end(accept, 3767) != (3767, False):
        failures.append("search ending at age 767 is marked as timed out")
    oldest = 0
    for now, bank in retention(config, [accept], {3000: 6000}, writes, 7000):
        for lead in bank:
            if model.signed12(config.coarse_at(now) - config.coarse_at(lead)) < 0:
                failures.append(f"word {lead} looks later than cycle {now}")
                return failures
        if bank:
            oldest = max(oldest, now - min(bank))
    if oldest > 1891:
        failures.append(f"a retained word reached {oldest} cycles")
    return failures


def queued_accepts():
    # accepts at 1000 and 1003 with the matcher held by a full derandomizer until 1600
    config = model.Config(offset=300, width=60, phase=1)
    accepts = [model.Accept(1000, 700, 760, 0, 0), model.Accept(1003, 703, 763, 1, 0)]
    writes = [(730, 733)]
    failures = []
    for now, bank in retention(config, accepts, {1000: 1600, 1003: 1605}, writes, 1700):
        if 733 < now < 1605 and 730 not in bank:
            failures.append(f"hit 730 retired at cycle {now} while an accept needs it")
            break
    present_age = model.retirement_reference(1100, [], config)
    if not model.signed12(present_age - 730) > 0:
        failures.append("a reference by present age would keep hit 730, so the case proves nothing")
    return failures


def aged_accept_offset():
    # accept A at 1000 with OFFSET 638 waits aged until 1900; B at 1060, with the same offset, needs hit 430 until
    # it ages at 1828. From 1100 the offset in force is 300, or triggerless mode has begun.
    before = model.Config(offset=638, width=105)
    accepts = [model.Accept(1000, 362, 467, 0, 0), model.Accept(1060, 422, 527, 1, 0)]
    writes = [(430, 433)]
    failures = []
    for config in (model.Config(offset=300, width=105), model.Config(offset=638, width=105, triggerless=True)):
        mode = "triggerless" if config.triggerless else f"offset {config.offset}"
        for now, bank in retention(before, accepts, {1000: 1900, 1060: 1905}, writes, 2000, (1100, config)):
            if 433 < now < 1828 and 430 not in bank:
                failures.append(f"{mode}: hit 430 retired at cycle {now} while B needs it")
                break
        span = model.SLICE_CYCLES if config.triggerless else config.offset
        if not model.signed12(config.coarse_at(1800 - model.EVENT_AGE_LIMIT - span) - 430) > 0:
            failures.append(f"{mode}: a reference by the offset in force keeps hit 430, so the case proves nothing")
    return failures


def bank_envelope():
    failures = []
    # half a hit per cycle, offset 900, width 40: the envelope lies between accepts every 46 and 47 clk_bx cycles
    if not model.within_envelope(0.5, 141, 900, 40):
        failures.append("every 47 clk_bx cycles lies outside the envelope")
    if model.within_envelope(0.5, 138, 900, 40):
        failures.append("every 46 clk_bx cycles lies inside the envelope")
    leads = list(range(0, 10000, 2))
    for interval, drops in ((141, False), (138, True)):
        stamps = list(range(930, 10000, interval))
        dropped, peak = model.bank_cycles(leads, stamps, 900, 40, 12000)
        if bool(dropped) != drops:
            failures.append(f"accepts every {interval} cycles: {dropped} hits dropped")
        if not drops and peak > model.bank_peak(0.5, 900, 40):
            failures.append(f"accepts every {interval} cycles: {peak} words held, above the bound")
    # two hits in three cycles, offset 500, width 100
    if not model.within_envelope(2 / 3, 402, 500, 100) or model.within_envelope(2 / 3, 393, 500, 100):
        failures.append("two hits in three cycles: envelope not between 393 and 402 cycles")
    # one hit per cycle holds no repeated search, and one search at offset 250, width 100 fits the depth
    if model.sustainable_rate(3000, 300, 60) >= 1.0:
        failures.append("one hit per cycle is sustained with searches")
    if model.bank_peak(1.0, 250, 100) > model.BANK_WORDS:
        failures.append("one search at one hit per cycle overflows the bank")
    return failures


def release_sweep():
    failures = []
    counts = {"core only": 0, "ro only": 0}
    for step in range(48):
        gap = 0.3 * step + 0.011
        for shift in range(19):
            release = 1.37 * shift + 0.003
            core, ro = model.one_sided_release(gap, release)
            if core and not ro:
                counts["core only"] += 1
            if ro and not core:
                counts["ro only"] += 1
                if gap >= model.CORE_PERIOD_NS:
                    failures.append(f"gap {gap:.3f} ns: clk_core missed a release longer than its period")
            if gap >= model.RO_PERIOD_NS and not (core and ro):
                failures.append(f"gap {gap:.3f} ns: a side missed a release longer than both periods")
    failures += [f"no gap taken by {side}" for side, count in counts.items() if count == 0]
    return failures


CHECKS = [case_files, timeout_band, modular_window, bank_order, stalled_search, queued_accepts, aged_accept_offset,
          bank_envelope, release_sweep]


def main():
    failed = 0
    for check in CHECKS:
        failures = check()
        for failure in failures:
            print(f"FAIL {check.__name__}: {failure}")
        if not failures:
            print(f"PASS {check.__name__}")
        failed += bool(failures)
    print(f"{len(CHECKS) - failed} of {len(CHECKS)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

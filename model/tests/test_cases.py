import os

import pytest

import select_order
from case import Variant, dispatch_order, read_memh, simulate
from warp_issue_model import CASE_DIR, case_files, case_problems

REASONS = {"same pipe", "pipe slot", "reads head destination", "writes head source",
           "same destination", "pending", "no collector"}


@pytest.mark.parametrize("name", sorted(select_order.CONFIGS))
def test_committed_case_matches_the_model(name):
    for suffix, text in case_files(name).items():
        path = os.path.join(CASE_DIR, f"{name}.{suffix}")
        with open(path) as handle:
            assert handle.read() == text, f"{path} is stale, rerun the case command"


@pytest.mark.parametrize("name", sorted(select_order.CONFIGS))
def test_committed_counts_agree(name):
    stimulus = read_memh(os.path.join(CASE_DIR, f"{name}.stim"))
    expect = read_memh(os.path.join(CASE_DIR, f"{name}.expect"))
    config = read_memh(os.path.join(CASE_DIR, f"{name}.cfg"))

    assert config[3:] == [len(stimulus), len(expect)]
    assert sorted(word & 0xFFFFFF for word in expect) == list(range(len(stimulus)))
    assert all(word >> 28 == (stimulus[word & 0xFFFFFF] >> 28) & 1 for word in expect)


@pytest.mark.parametrize("name", sorted(select_order.CONFIGS))
def test_case_order_is_fixed_by_the_rules(name):
    assert case_problems(select_order.stimulus(), select_order.CONFIGS[name]) == []


def test_fragile_spacing_is_rejected():
    lines = select_order.stimulus(spacers=(0, 0, 0, 0, 0, 0, 0))
    assert case_problems(lines, select_order.CONFIGS["select_order"])


def test_arithmetic_latency_must_be_exact():
    lines = select_order.stimulus()
    config = select_order.CONFIGS["select_order_oldest"]
    assert case_problems(lines, config, {"L one shorter": Variant(alu_extra=-1)})


def test_case_covers_policy_pairing_and_writebacks():
    lines = select_order.stimulus()
    greedy = simulate(lines, select_order.CONFIGS["select_order"])
    oldest = simulate(lines, select_order.CONFIGS["select_order_oldest"])

    assert 60 <= len(lines) <= 120
    assert {warp for warp, _ in lines} == set(range(12))
    assert dispatch_order(greedy) != dispatch_order(oldest)

    alone = {reasons[0] for _, _, _, reasons in greedy.refusals if len(reasons) == 1}
    assert REASONS <= alone

    pairs = {}
    for record in greedy.records:
        if record.paired:
            pairs.setdefault(record.select, []).append(record)
    heads = {min(pair, key=lambda record: record.order).instruction.pipe for pair in pairs.values()}
    assert len(pairs) >= 3 and heads == {0, 1}

    bypassed = [record for record in greedy.records
                if any(cycle == record.select and warp == record.instruction.warp
                       and (record.instruction.source_mask | record.instruction.dest_mask) >> register & 1
                       for cycle, warp, register in greedy.clears)]
    assert len(bypassed) >= 5

# ============================================================================
# test_pnr_closure.py
# Closure rule of flow/pnr.py on run records
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow"))

from pnr import build_closed


def record(setup=True, exit_code=0, budgets=True):
    return {"exit": exit_code, "setup_met": setup, "hold_met": True,
            "io_budget_met": budgets, "crossings_met": True}


def test_three_of_four_with_the_committed_seed_closes():
    assert build_closed([record(), record(), record(), record(setup=False, exit_code=1)])


def test_two_of_four_does_not_close():
    assert not build_closed([record(), record(), record(setup=False), record(exit_code="time-out")])


def test_committed_seed_must_meet_every_check():
    assert not build_closed([record(budgets=False), record(), record(), record()])
    assert not build_closed([record(setup=False, exit_code=1), record(), record(), record()])


def test_two_seeds_need_both():
    assert build_closed([record(), record()])
    assert not build_closed([record(), record(setup=False)])

"""The choice logic of the swap search (flow/lib/window.py) on made-up session results."""
import importlib.util
import os

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
spec = importlib.util.spec_from_file_location("window", os.path.join(ROOT, "flow", "lib", "window.py"))
window = importlib.util.module_from_spec(spec)
spec.loader.exec_module(window)


def test_endpoints_merge_sessions():
    survey = {
        ("fast", "func"): [["min", "-1.36", "r81/D", "hold2", "hold1", "input81"]],
        ("slow", "func"): [["max", "0.90", "r81/D", "hold1", "input81"], ["max", "1.2", "r7/D"]],
    }
    ends = window.endpoints_of(survey)
    assert ends["r81/D"] == {"worst": -1.36, "cells": ["hold2", "hold1", "input81"]}
    assert ends["r7/D"]["cells"] == []


def test_groups_merge_on_a_shared_cell():
    ends = {
        "a/D": {"worst": -1.0, "cells": ["b1", "shared"]},
        "b/D": {"worst": -1.0, "cells": ["b2", "shared"]},
        "c/D": {"worst": -1.0, "cells": ["c1"]},
    }
    groups = sorted(sorted(group) for group in window.groups_of(ends))
    assert groups == [["b1", "b2", "shared"], ["c1"]]


def test_groups_keep_the_cells_nearest_the_endpoint():
    ends = {"a/D": {"worst": -1.0, "cells": ["n1", "n2", "n3", "n4"]}}
    assert window.groups_of(ends, cells=2) == [["n1", "n2"]]


def test_choice_balances_setup_and_hold():
    current = ("BUF_SL", "BUF_SL")
    timed = {
        current: [(20.0, -1.4), (30.0, 5.0)],
        ("BUF_L", "BUF_SL"): [(12.0, 3.0), (25.0, 8.0)],
        ("BUF_R", "BUF_L"): [(-2.0, 9.0), (20.0, 12.0)],
    }
    best, now, then = window.choose(current, timed, sessions=2)
    assert best == ("BUF_L", "BUF_SL")
    assert now == pytest.approx(-1.4 - window.MARGIN)
    assert then == pytest.approx(3.0 - window.MARGIN)


def test_choice_keeps_the_current_cells_when_nothing_is_better():
    current = ("BUF_L",)
    timed = {current: [(5.0, 0.5)], ("BUF_R",): [(-3.0, 4.0)], ("BUF_SL",): [(9.0, -2.0)]}
    assert window.choose(current, timed, sessions=1)[0] is None


def test_choice_ignores_a_combination_missing_from_a_session():
    current = ("BUF_L",)
    timed = {current: [(5.0, 0.5), (5.0, 0.5)], ("BUF_R",): [(20.0, 20.0)]}
    assert window.choose(current, timed, sessions=2)[0] is None


def test_choice_fails_without_the_current_combination():
    with pytest.raises(ValueError):
        window.choose(("BUF_L",), {("BUF_R",): [(1.0, 1.0)]}, sessions=1)

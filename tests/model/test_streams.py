import os
import re

import pytest

import scdma_model as model

MACROS = 3
RTL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "rtl", "chan", "scdma_chan.v")


def worst_streams(lanes):
    # intervals of one pass that fall on one macro, over every setting and
    # every macro that a frame's first interval can start on
    worst = 0
    for codes in range(2, 33):
        for intervals in range(1, 17):
            if not model.settings_valid(intervals, codes, 0):
                continue
            total = model.symbol_count(intervals, codes)
            for pass_index in range((total + lanes - 1) // lanes):
                used = {model.symbol_position(k, intervals, codes)[1]
                        for k in model.pass_symbols(pass_index, lanes, total)}
                for start in range(MACROS):
                    for macro in range(MACROS):
                        count = sum(1 for i in used if (start + i) % MACROS == macro)
                        worst = max(worst, count)
    return worst


def rtl_phases(lanes):
    text = open(RTL).read()
    match = re.search(r"localparam integer PHASES = LANES >= (\d+) \? 4 : 3;", text)
    assert match, "read phase rule not found in the partition's RTL"
    return 4 if lanes >= int(match.group(1)) else 3


@pytest.mark.parametrize("lanes", range(12, 21))
def test_read_phases_cover_every_pass(lanes):
    assert worst_streams(lanes) <= rtl_phases(lanes)


@pytest.mark.parametrize("lanes", range(12, 21))
def test_no_read_phase_without_use(lanes):
    assert rtl_phases(lanes) <= worst_streams(lanes)


def test_lane_limit_needs_five_streams():
    assert worst_streams(21) == 5

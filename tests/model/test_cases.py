# ----------------------------------------------------------------------------
# test_cases.py
# Committed testbench cases against the model
# ----------------------------------------------------------------------------

import importlib.util
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import binarizer_model as model                              # noqa: E402
from model.bin_merge import pack_beats                                  # noqa: E402
from model.cu_sequencer import CuSequencer                              # noqa: E402

spec = importlib.util.spec_from_file_location("gen_cases", ROOT / "scripts" / "gen_cases.py")
gen = importlib.util.module_from_spec(spec)
spec.loader.exec_module(gen)

CASES = ["workload", "random", "random_stall", "reset_a", "reset_b", "worst_records",
         "all_skip", "slices", "wavefront", "levels"]
WIDTHS = {"coef.hex": 67, "rec.hex": 17, "beats.hex": 13, "info.hex": 8}


@pytest.mark.parametrize("name", CASES)
def test_case_matches_model(name):
    folder = ROOT / "tests" / "cases" / name
    lines = {file: model.case_lines(folder / file) for file in WIDTHS}
    for file, width in WIDTHS.items():
        assert all(len(line) == width for line in lines[file]), file

    streams = model.read_case(folder)
    result = model.run(streams)
    assert [model.beat_line(beat) for beat in result.beats] == lines["beats.hex"]
    info = [int(line, 16) for line in lines["info.hex"]]
    phases = [model.run(build()) for build in gen.PHASES.get(name, ())] or [result]
    first = phases[0]
    later_holds = phases[1].hold_cycles if len(phases) > 1 else 0
    assert info == [len(lines["coef.hex"]), len(lines["rec.hex"]), len(result.beats), result.context_bins,
                    result.min_beats, result.ctus, result.hold_cycles,
                    len(first.beats), first.min_beats, first.hold_cycles, later_holds]
    assert info[2] == info[4]


def test_workload_second_phase_codes_4x4_blocks_of_intra_and_inter_cus():
    streams = gen.case_workload_small()
    sequencer = CuSequencer()
    sizes = set()
    intra = set()
    for words in model.ctu_records(streams.records):
        for request in sequencer.code_ctu(words)[1]:
            sizes.add(request.log2_size)
            intra.add(request.intra)
    assert sizes == {2}
    assert intra == {0, 1}


def test_every_ctu_writes_every_slot():
    for name in CASES:
        streams = model.read_case(ROOT / "tests" / "cases" / name)
        slots = []
        for address, _, last in streams.coefficients:
            slots.append(address)
            if last:
                assert sorted(slots) == list(range(384)), name
                slots = []
        assert not slots


def test_worst_record_count():
    streams = model.read_case(ROOT / "tests" / "cases" / "worst_records")
    counts = [len(words) for words in model.ctu_records(streams.records)]
    assert max(counts) == 453


def test_wavefront_case_holds_row_edges():
    result = model.run(model.read_case(ROOT / "tests" / "cases" / "wavefront"))
    assert gen.edge_patterns(pack_beats(result.sequence)) >= gen.EDGE_PATTERNS

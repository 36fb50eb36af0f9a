"""The committed testbench vectors match what the model makes of the runs now."""

import filecmp

import pytest

from model import make_vectors
from model import slice as hte


@pytest.fixture(scope="module")
def encoder():
    return hte.Encoder()


@pytest.mark.parametrize("name", list(make_vectors.RUNS))
def test_vectors_are_current(name, encoder, tmp_path):
    make_vectors.build(name, encoder).write_files(tmp_path)
    for file in ("input.hex", "output.hex", "script.hex"):
        committed = make_vectors.VECTORS / name / file
        assert filecmp.cmp(tmp_path / file, committed, shallow=False), \
            f"{committed} is stale: run {make_vectors.COMMAND}"

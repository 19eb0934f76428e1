"""Manaslu-WENC model tests"""

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wenc_model


@pytest.mark.parametrize("function", [function for _, function in wenc_model.CHECKS],
                         ids=[name for name, _ in wenc_model.CHECKS])
def test_check(function):
    function()


def test_corrupted_codeword_is_rejected():
    item = wenc_model.random_codeword(random.Random(1), wenc_model.code().generator)
    wenc_model.verify_codeword(item.info, item.parity)
    with pytest.raises(wenc_model.CheckFailure, match="H v"):
        wenc_model.verify_codeword(item.info ^ 1 << 100, item.parity)


def test_corrupted_coded_word_is_reported():
    words = wenc_model.random_user_words(random.Random(2))
    info = wenc_model.information_bits(wenc_model.header(3, 0x123), words)
    broken = info & ~(1 << (wenc_model.HEADER_BITS + wenc_model.CODED_WORD_BITS * 17 + 16))
    assert wenc_model.decode_information(info)[2] == []
    assert wenc_model.decode_information(broken)[2] == [17]


def test_corrupted_case_file_is_rejected(tmp_path):
    folder = os.path.join(wenc_model.cases_folder(), "zeros")
    fields, writes, generator, beats, output = wenc_model.read_case_folder(folder)
    wenc_model.verify_case(fields, writes, generator, beats, output)

    # flip one expected bit in a copy of the case
    lines = open(os.path.join(folder, "expect.hex")).read().splitlines()
    lines[300] = lines[300][:-1] + format(int(lines[300][-1], 16) ^ 4, "x")
    broken = tmp_path / "expect.hex"
    broken.write_text("\n".join(lines) + "\n")
    with pytest.raises(wenc_model.CheckFailure):
        wenc_model.verify_case(fields, writes, generator, beats, wenc_model.read_beats(str(broken)))

"""Every reStructuredText document of the project parses without a warning or an error.

Each document is read with docutils as a plain reStructuredText reader would, and any system
message of level WARNING or above (a malformed table, an indented continuation line, a short title
underline) fails the test with the messages. A document that cannot be read fails too.
"""
import io
import pathlib
import subprocess

import docutils.core
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]


def documents():
    listed = subprocess.run(["git", "ls-files", "*.rst"], cwd=ROOT, capture_output=True,
                            text=True, check=True).stdout.split()
    if not listed:
        raise RuntimeError("git ls-files lists no .rst document")
    return listed


def messages(text):
    """System messages of level WARNING (2) and above that docutils reports for text."""
    stream = io.StringIO()
    docutils.core.publish_doctree(text, settings_overrides={
        "report_level": 2, "halt_level": 5, "warning_stream": stream})
    return stream.getvalue()


@pytest.mark.parametrize("name", documents())
def test_document_parses_clean(name):
    report = messages((ROOT / name).read_text(encoding="utf-8"))
    assert report == "", f"{name}:\n{report}"


BAD = {
    "text in a column margin": "====  ======  ====\nfield  bits  x\n====  ======  ====\n"
                               "``G``  [15:0]  y\n====  ======  ====\n",
    "indented continuation": "====  ====  ===========\na     b     c\n====  ====  ===========\n"
                             "x     y     first line,\n             second\n      z     third\n"
                             "====  ====  ===========\n",
    "short title underline": "A title\n=====\n\nText.\n",
}


@pytest.mark.parametrize("case", sorted(BAD))
def test_check_flags_bad_input(case):
    report = messages(BAD[case])
    assert "(ERROR" in report or "(WARNING" in report, f"{case}: no message"

"""Sizes and constants of Lipari-CLCT."""

import re
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]

LAYERS = 6
HALF_STRIPS = 160
PARTITIONS = 4
KEYS = 40
WINDOW = 50
MARGIN = 5
LINKS = 5
ORBIT = 3564
SLOTS = 256
QUEUE_DEPTH = 8
READOUT_WORDS = 9
WEIGHT_WORDS = 512
COUNTER_MAX = 0xFFFF
POSITION_MAX = 1279


def n_templates(package=REPOSITORY / "rtl" / "clct_pkg.sv"):
    """N_TEMPLATES from clct_pkg, or 6 when the package is not there."""
    try:
        text = Path(package).read_text()
    except FileNotFoundError:
        return 6
    match = re.search(r"\bN_TEMPLATES\b\s*=\s*(\d+)", text)
    if match is None:
        raise ValueError(f"no N_TEMPLATES in {package}")
    value = int(match.group(1))
    if not 4 <= value <= 8:
        raise ValueError(f"N_TEMPLATES = {value} is outside 4 to 8")
    return value

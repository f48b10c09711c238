#!/usr/bin/env python3
# ============================================================================
# twiddle_tables.py : writes the ldm_twiddle coarse and fine tables
# ============================================================================

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import ldm_model  # noqa: E402


def coarse_lines():
    lines = []
    for index, (cosine, sine) in enumerate(ldm_model.COARSE):
        label = f"7'd{index}:"
        lines.append(f"      {label:<9}coarse = {{15'd{cosine}, 15'd{sine}}};")
    return lines


def fine_lines():
    # The fine cosine is 32767 less 0, 1 or 2, so only that deficit is kept.
    lines = []
    for index, (cosine, sine) in enumerate(ldm_model.FINE):
        deficit = 32767 - cosine
        assert 0 <= deficit <= 3 and 0 <= sine < 512
        label = f"7'd{index}:"
        lines.append(f"      {label:<9}fine = {{2'd{deficit}, 9'd{sine}}};")
    return lines


def main():
    print("\n".join(coarse_lines()))
    print()
    print("\n".join(fine_lines()))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# gold_advance.py : Gold-sequence start state after 1,600 steps
# ============================================================================
import sys

STEPS = 1600


# state bit t holds x(n + t)
def advance(state, taps):
    window = list(state)
    for n in range(STEPS):
        window.append(sum(window[n + t] for t in taps) % 2)
    return window[STEPS:STEPS + 31]


# row t of x2 holds the c_init bits whose sum is x2(1600 + t)
def main():
    columns = [advance([int(t == i) for t in range(31)], (0, 1, 2, 3)) for i in range(31)]
    x1 = advance([1] + [0] * 30, (0, 3))

    x1_word = sum(bit << t for t, bit in enumerate(x1))
    print(f"  localparam logic [30:0] X1_START = 31'h{x1_word:08x};")
    print()
    print("  function automatic logic [30:0] x2_row(input int unsigned row);")
    print("    case (row)")
    for t in range(31):
        row = sum(columns[i][t] << i for i in range(31))
        label = "default:" if t == 30 else f"{t}:".ljust(8)
        print(f"      {label} x2_row = 31'h{row:08x};")
    print("    endcase")
    print("  endfunction")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Bench vectors for the acquisition runs of the top-level testbench."""

import argparse
import os
import sys

# keep to the machine's share of cores
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from make_cases import Item, p, write_case  # noqa: E402

COMMAND = "python3 model/make_acquisition_cases.py"

# DET_PLATEAU values of the low-plateau run, one frame each
LOW_PLATEAUS = list(range(1, 10))

# Channel and carrier offset of the false-lock run: the first path and two
# echoes 1 to 3 samples later on each antenna, 1.4 to 3.7 dB down. At
# decimator phase 1, which the bench's start-up gives, the partial peak at the
# end of GI2 passes the cross-correlator's pair rule against the end of the
# first long-training period. A search of the frame generator's output through
# a model of the quantizer and the pair rule found the frame, and the reference
# model receives it at both phases.
FALSE_LOCK_CHANNEL = [
    (np.array([0.0, 1.0, 2.0]), np.array([0.7022 + 0.0137j, 0.4541 + 0.0563j, -0.4903 - 0.2388j])),
    (np.array([0.0, 2.0, 3.0]), np.array([-0.6711 + 0.0515j, -0.2803 + 0.3730j, 0.4264 + 0.3841j])),
]
FALSE_LOCK_CARRIER_HZ = 4512.1


def cases():
    """Runs: their frames, the noise floor between frames (None: the frames' own) and the seed."""
    table = {}

    # exact zeros before each frame, a strong frame with no carrier offset
    table["plateau_low"] = ([Item(p(data_symbols=1, snr_db=45.0, carrier_hz=0.0),
                                  gap_before=250)
                             for _ in LOW_PLATEAUS], 0.0, 300)

    # two frames with long gaps for the writes in their short training
    table["restart"] = ([Item(p(data_symbols=2, carrier_hz=20e3), gap_before=400),
                         Item(p(data_symbols=2, carrier_hz=-30e3), gap_before=400)], None, 302)

    # a legacy frame at 40 dB over a channel with strong early echoes
    table["false_lock"] = ([Item(p(data_symbols=4, snr_db=40.0, carrier_hz=FALSE_LOCK_CARRIER_HZ,
                                   channel=FALSE_LOCK_CHANNEL), gap_before=300)], None, 300)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, (items, floor, seed) in cases().items():
        if args.only and name not in args.only:
            continue
        write_case(args.out, name, items, seed=seed, floor=floor, command=COMMAND)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Per-step internal values of the model for one test case

import argparse
import os
import re

import gen_cases
import tcm


def read_case(name):
    path = os.path.join(gen_cases.CASES_FOLDER, name + ".rx.hex")
    samples = []
    taps = 4
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("//"):
                match = re.search(r"--taps (\d+)", line)
                if match:
                    taps = int(match.group(1))
                continue
            value = int(line, 16)
            samples.append(((((value >> 9) & 0x1FF) ^ 0x100) - 0x100, ((value & 0x1FF) ^ 0x100) - 0x100))
    return samples, taps


def main():
    parser = argparse.ArgumentParser(description="Dump the model's per-step values for a case in tests/cases.")
    parser.add_argument("case", choices=sorted(gen_cases.CASES))
    parser.add_argument("--first", type=int, default=0, help="first step shown")
    parser.add_argument("--count", type=int, default=20, help="steps shown")
    parser.add_argument("--drop-first", action="store_true", help="start on the second symbol")
    arguments = parser.parse_args()

    case = gen_cases.CASES[arguments.case]
    samples, taps = read_case(arguments.case)
    if arguments.drop_first:
        samples = samples[1:]
    receiver = tcm.Receiver(tcm.Mode(case["size"]), taps, case["adapt"], tcm.SYNC_THRESHOLD,
                            case["slip_enable"], record=True)
    receiver.run(samples)

    for record in receiver.records[arguments.first:arguments.first + arguments.count]:
        (r1, r2), (y1, y2) = record["received"], record["equalized"]
        d1, d2 = record["tentative"]
        print(f"step {record['step']}  r {r1} {r2}  y {y1} {y2}")
        print(f"  bm   {' '.join(str(value) for value in record['branch_metrics'])}")
        print(f"  unc  {' '.join(f'{value:04x}' for value in record['uncoded'])}")
        print(f"  sm   {' '.join(str(value) for value in record['state_metrics'])}")
        print(f"  dec  {record['decisions']:08x}  best {record['best']}  metric {record['best_metric']}"
              f"  k {record['subset']}  d {d1} {d2}")
        print(f"  taps {' '.join(f'{re_part},{im_part}' for re_part, im_part in record['taps'])}")
        print(f"  sync window {record['window_sum']}  bad {int(record['sync_bad'])}  slip {int(record['slip'])}")


if __name__ == "__main__":
    main()

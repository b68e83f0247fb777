# Planted faults for the netlist simulations

import argparse
import glob
import json
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", default="tests/faults/sim")
    parser.add_argument("--check", help="only the faults of this make target")
    parser.add_argument("--out", default="build/netsim/faults")
    parser.add_argument("make_args", nargs="*", help="more make variables, as NAME=VALUE")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    faults = []
    for path in sorted(glob.glob(os.path.join(args.faults, "*.json"))):
        with open(path) as handle:
            fault = json.load(handle)
        if args.check in (None, fault["check"]):
            faults.append((os.path.splitext(os.path.basename(path))[0], fault))
    if not faults:
        print(f"faults: FAIL, none found in {args.faults}")
        sys.exit(1)

    # Each damaged run must fail with its message
    caught = 0
    for name, fault in faults:
        command = ["make", "--no-print-directory", fault["check"]] + args.make_args
        command += [f"{key}={value}" for key, value in fault["make"].items()]
        print(f"fault {name}: {fault['damage']}", flush=True)
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log = os.path.join(args.out, f"{name}.log")
        with open(log, "w") as handle:
            handle.write(" ".join(command) + "\n" + result.stdout)
        failed = result.returncode != 0 and f"{fault['check']}: FAIL" in result.stdout
        if failed and fault["message"] in result.stdout:
            caught += 1
            print(f"fault {name}: caught, the check failed with '{fault['message']}'", flush=True)
        elif failed:
            print(f"fault {name}: missed, the check failed without '{fault['message']}', see {log}", flush=True)
        else:
            print(f"fault {name}: missed, the check passed, see {log}", flush=True)

    verdict = "PASS" if caught == len(faults) else "FAIL"
    print(f"faults: {verdict}, {caught} of {len(faults)} caught")
    sys.exit(0 if caught == len(faults) else 1)


if __name__ == "__main__":
    main()

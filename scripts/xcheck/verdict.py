#!/usr/bin/env python3
import sys
from pathlib import Path


def main():
    log, status = Path(sys.argv[1]), int(sys.argv[2])
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    for line in lines:
        if line.startswith(("FIGURE ", "unknown ")):
            print(line)
    verdicts = [line for line in lines if line.startswith("CHECK ")]
    if not verdicts:
        print(f"CHECK FAIL xcheck: the simulation ended with status {status} and no verdict, see {log}")
        return 1
    if verdicts[-1] == "CHECK PASS xcheck" and status != 0:
        print(f"CHECK FAIL xcheck: the bench passed but the simulation ended with status {status}, see {log}")
        return 1
    print(verdicts[-1])
    return 0 if verdicts[-1] == "CHECK PASS xcheck" else 1


if __name__ == "__main__":
    sys.exit(main())

# ----------------------------------------------------------------------------
# check_report.py : figure files and failure handling of the checks
# ----------------------------------------------------------------------------
import os
import sys


def write(path, lines):
    report = "\n".join(lines) + "\n"
    print(report, end="")
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as out:
        out.write(report)


def run(name, body, args, errors):
    """Runs a check; an error that stops it is a failure, written like a figure."""
    try:
        sys.exit(body(args))
    except errors as error:
        write(args.out, [f"{name} FAIL: could not run ({error})"])
        sys.exit(1)

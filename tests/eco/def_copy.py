import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
ENGINE_DEF = ROOT / "build/acq_engine/final/acq_engine.def"
WORK = ROOT / "build/eco_tests"


def copy_def(source, out, edit):
    # edit(section, line) gives the lines that stand in for one line; the section header and END lines are
    # passed with their own section
    section = None
    with open(source) as original, open(out, "w") as copy:
        for line in original:
            words = line.split(None, 1)
            if section is None and words and words[0] in ("COMPONENTS", "NETS", "PINS"):
                section = words[0]
            copy.writelines(edit(section, line))
            if section and line.strip() == f"END {section}":
                section = None


def drop_connection(line, instance, pin):
    return re.sub(rf"\( {re.escape(instance)} {re.escape(pin)} \) ?", "", line)


def count_less(line, section, removed):
    words = line.split()
    return f"{section} {int(words[1]) - removed} ;\n"


def run(main):
    # a test that stops on an error has caught nothing
    try:
        main()
    except Exception as error:
        print(f"MISSED: the test stopped: {type(error).__name__}: {error}")
        sys.exit(1)

# ------------------------------------------------------------------
# plant_fault.py
# Replace one exact text in a copied source file
# ------------------------------------------------------------------
"""python3 plant_fault.py FILE ORIGINAL FAULTY

Fails unless ORIGINAL occurs exactly once in FILE.
"""

import sys


def main():
    path, original, faulty = sys.argv[1:4]
    with open(path) as handle:
        text = handle.read()
    found = text.count(original)
    if found != 1:
        sys.exit(f"'{original}' found {found} times in {path}")
    with open(path, "w") as handle:
        handle.write(text.replace(original, faulty))


if __name__ == "__main__":
    main()

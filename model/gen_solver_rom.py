# ------------------------------------------------------------------
# gen_solver_rom.py
# Writes the solver sequence ROM and its block map
# ------------------------------------------------------------------
import sys
from pathlib import Path

from model.solver.compile import Program, write_images


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("rtl/gen")
    program = Program()
    write_images(program, folder)
    print(program.summary())


if __name__ == "__main__":
    main()

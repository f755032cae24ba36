# ------------------------------------------------------------------
# csr.py
# APB register map, reset values and access rules
# ------------------------------------------------------------------
"""Register file as seen from APB.

Access rules
    Every register is 32 bits and word aligned. An address that is not in the
    map, or not word aligned, completes with an error: a read returns zero and
    a write has no effect. A write to a read-only register is ignored and
    completes without error. Writes honour the byte strobes. IRQ_STATUS bit 0
    is set by every pose sent, bit 1 by a pose sent whose status has
    no_hypothesis or too_few set, and bit 2 by a pose sent whose status has
    refine_stopped set. Each bit is cleared by writing 1 to it with
    strobe 0, alone; when a set and a clear meet in one cycle the set wins.
    irq is 1 while any bit of IRQ_STATUS & IRQ_ENABLE is 1.
    While the core is in reset every access completes with an error.

Run as a script, the module writes a random access script and list contents
for the unit testbench of the register crossing, with the expected result of
every step.
"""

import argparse
import random
import re
from pathlib import Path

NUM_HYP = int(re.search(r"localparam\s+int\s+NUM_HYP\s*=\s*(\d+)\s*;",
                        (Path(__file__).resolve().parent.parent / "rtl" / "ransac_pkg.sv").read_text()).group(1))
LIST_ENTRIES = 256

# addresses
ID = 0x000
VERSION = 0x004
THRESH = 0x008
ZMIN = 0x00C
SEED = 0x010
STATUS = 0x014
IRQ_STATUS = 0x018
IRQ_ENABLE = 0x01C
LIST0_INFO = 0x020
LIST1_INFO = 0x024
LIST0 = 0x400
LIST1 = 0x800

ID_VALUE = 0x52414E53
VERSION_BASE = 0x000102

# writable bits and reset values
WRITE_MASK = {THRESH: 0x0000FFFF, ZMIN: 0x0003FFFF, SEED: 0xFFFFFFFF, IRQ_ENABLE: 0x00000007}
RESET_VALUE = {THRESH: 0x00000029, ZMIN: 0x00000010, SEED: 0x1ACE2023, IRQ_ENABLE: 0}

REGISTERS = [ID, VERSION, THRESH, ZMIN, SEED, STATUS, IRQ_STATUS, IRQ_ENABLE, LIST0_INFO, LIST1_INFO]

# IRQ_STATUS and IRQ_ENABLE bits
IRQ_SENT = 0x1
IRQ_FAILED = 0x2
IRQ_STOPPED = 0x4
IRQ_BITS = IRQ_SENT | IRQ_FAILED | IRQ_STOPPED

# pose status bits no_hypothesis and too_few, and refine_stopped
FAILED_STATUS = 0x0006
STOPPED_STATUS = 0x0010


def strobe_mask(strb):
    mask = 0
    for byte in range(4):
        if (strb >> byte) & 1:
            mask |= 0xFF << (8 * byte)
    return mask


class CoreInputs:
    """Status signals that the core drives into the register block."""

    def __init__(self):
        self.busy = 0
        self.buf_full = 0
        self.last_status = 0
        self.list_valid = 0
        self.list_problem = [0, 0]
        self.list_total = [0, 0]

    def pack(self):
        word = self.busy & 1
        word |= (self.buf_full & 3) << 1
        word |= (self.last_status & 0xFFFF) << 3
        word |= (self.list_valid & 3) << 19
        word |= (self.list_problem[0] & 0xFF) << 21
        word |= (self.list_problem[1] & 0xFF) << 29
        word |= (self.list_total[0] & 0x7FF) << 37
        word |= (self.list_total[1] & 0x7FF) << 48
        return word


class Csr:
    def __init__(self, num_hyp=NUM_HYP):
        self.num_hyp = num_hyp
        self.inputs = CoreInputs()
        self.lists = [[0] * LIST_ENTRIES, [0] * LIST_ENTRIES]
        self.core_reset()

    def core_reset(self):
        self.registers = dict(RESET_VALUE)
        self.irq_status = 0
        self.problems_done = 0

    @property
    def irq(self):
        return int((self.irq_status & self.registers[IRQ_ENABLE] & IRQ_BITS) != 0)

    def pose_sent(self, status=0):
        self.irq_status |= IRQ_SENT
        if status & FAILED_STATUS:
            self.irq_status |= IRQ_FAILED
        if status & STOPPED_STATUS:
            self.irq_status |= IRQ_STOPPED
        self.problems_done = (self.problems_done + 1) & 0xFF

    def list_info(self, index):
        inputs = self.inputs
        word = ((inputs.list_valid >> index) & 1) << 31
        word |= (inputs.list_problem[index] & 0xFF) << 16
        word |= inputs.list_total[index] & 0x7FF
        return word

    def decode(self, addr):
        """Return ('reg', addr), ('list', (sel, entry)) or None for an error."""
        if addr & 3 or addr > 0xFFF:
            return None
        if addr in REGISTERS:
            return ("reg", addr)
        if LIST0 <= addr < LIST0 + 4 * LIST_ENTRIES:
            return ("list", (0, (addr - LIST0) >> 2))
        if LIST1 <= addr < LIST1 + 4 * LIST_ENTRIES:
            return ("list", (1, (addr - LIST1) >> 2))
        return None

    def read(self, addr):
        target = self.decode(addr)
        if target is None:
            return 0, 1
        kind, where = target
        if kind == "list":
            sel, entry = where
            return self.lists[sel][entry], 0
        inputs = self.inputs
        if where == ID:
            return ID_VALUE, 0
        if where == VERSION:
            return (VERSION_BASE << 8) | (self.num_hyp & 0xFF), 0
        if where == STATUS:
            word = inputs.busy & 1
            word |= (inputs.buf_full & 3) << 1
            word |= self.problems_done << 8
            word |= (inputs.last_status & 0xFFFF) << 16
            return word, 0
        if where == IRQ_STATUS:
            return self.irq_status, 0
        if where == LIST0_INFO:
            return self.list_info(0), 0
        if where == LIST1_INFO:
            return self.list_info(1), 0
        return self.registers[where], 0

    def write(self, addr, data, strb):
        target = self.decode(addr)
        if target is None:
            return 1
        kind, where = target
        if kind == "list":
            return 0
        mask = strobe_mask(strb)
        if where == IRQ_STATUS:
            self.irq_status &= ~(data & mask & IRQ_BITS)
            return 0
        if where in WRITE_MASK:
            keep = self.registers[where] & ~mask
            self.registers[where] = (keep | (data & mask)) & WRITE_MASK[where]
        return 0


# ------------------------------------------------------------------
# unit testbench script
# ------------------------------------------------------------------

OP_READ = 0
OP_WRITE = 1
OP_INPUTS = 2
OP_SENT = 3
OP_CORE_RESET = 4
OP_APB_RESET = 5


class Script:
    def __init__(self, csr):
        self.csr = csr
        self.lines = []

    def emit(self, op, addr=0, wdata=0, strb=0, rdata=0, err=0, inputs=0):
        word = op << 188
        word |= addr << 176
        word |= wdata << 144
        word |= strb << 140
        word |= rdata << 108
        word |= err << 107
        word |= self.csr.irq << 106
        word |= inputs
        self.lines.append(f"{word:048x}")

    def read(self, addr):
        rdata, err = self.csr.read(addr)
        self.emit(OP_READ, addr=addr, rdata=rdata, err=err)

    def write(self, addr, data, strb=0xF):
        err = self.csr.write(addr, data, strb)
        self.emit(OP_WRITE, addr=addr, wdata=data, strb=strb, err=err)

    def inputs(self, rng):
        inputs = self.csr.inputs
        inputs.busy = rng.getrandbits(1)
        inputs.buf_full = rng.getrandbits(2)
        inputs.last_status = rng.getrandbits(16)
        inputs.list_valid = rng.getrandbits(2)
        inputs.list_problem = [rng.getrandbits(8), rng.getrandbits(8)]
        inputs.list_total = [rng.randint(0, 1024), rng.randint(0, 1024)]
        self.emit(OP_INPUTS, inputs=inputs.pack())

    def sent(self):
        self.csr.pose_sent()
        self.emit(OP_SENT)

    def core_reset(self):
        self.csr.core_reset()
        self.emit(OP_CORE_RESET)

    def apb_reset(self):
        self.emit(OP_APB_RESET)


def bad_addresses(rng):
    fixed = [0x028, 0x02C, 0x100, 0x3FC, 0xC00, 0xFFC, 0x001, 0x002, 0x003, 0x00A, 0x401, 0x803, 0xBFE]
    return fixed + [rng.randrange(0x028, 0x400) & ~3 for _ in range(4)] + [rng.randrange(0xC00, 0x1000) for _ in range(4)]


def random_address(rng):
    pick = rng.random()
    if pick < 0.6:
        return rng.choice(REGISTERS)
    if pick < 0.85:
        return rng.choice([LIST0, LIST1]) + 4 * rng.randrange(LIST_ENTRIES)
    return rng.choice(bad_addresses(rng))


def make_script(seed, num_hyp=NUM_HYP):
    rng = random.Random(seed)
    csr = Csr(num_hyp)
    for sel in range(2):
        csr.lists[sel] = [rng.getrandbits(32) for _ in range(LIST_ENTRIES)]
    script = Script(csr)

    # reset values
    for addr in REGISTERS:
        script.read(addr)

    # read-write registers, whole words and byte strobes
    for addr in (THRESH, ZMIN, SEED, IRQ_ENABLE):
        script.write(addr, 0xFFFFFFFF)
        script.read(addr)
        script.write(addr, 0)
        script.read(addr)
        for strb in range(16):
            script.write(addr, rng.getrandbits(32), strb)
            script.read(addr)

    # read-only registers ignore writes
    for addr in (ID, VERSION, STATUS, LIST0_INFO, LIST1_INFO, LIST0, LIST1 + 0x3FC):
        script.write(addr, rng.getrandbits(32))
        script.read(addr)

    # status and list information
    for _ in range(8):
        script.inputs(rng)
        for addr in (STATUS, LIST0_INFO, LIST1_INFO):
            script.read(addr)

    # interrupt, write one to clear
    script.write(IRQ_ENABLE, 1)
    script.sent()
    script.read(IRQ_STATUS)
    script.write(IRQ_STATUS, 0)
    script.read(IRQ_STATUS)
    script.write(IRQ_STATUS, 1, 0)
    script.read(IRQ_STATUS)
    script.write(IRQ_STATUS, 0xFFFFFFFE)
    script.read(IRQ_STATUS)
    script.write(IRQ_STATUS, 1)
    script.read(IRQ_STATUS)
    script.write(IRQ_ENABLE, 0)
    script.sent()
    script.read(IRQ_STATUS)
    script.write(IRQ_ENABLE, 1)
    script.write(IRQ_STATUS, 1)

    # problems done wraps at 256
    for _ in range(300):
        script.sent()
    script.read(STATUS)

    # list window, both lists, ends and random entries
    for base in (LIST0, LIST1):
        for entry in (0, 1, 2, 254, 255):
            script.read(base + 4 * entry)
        for _ in range(16):
            script.read(base + 4 * rng.randrange(LIST_ENTRIES))

    # unmapped and unaligned
    for addr in bad_addresses(rng):
        script.read(addr)
        script.write(addr, rng.getrandbits(32), rng.getrandbits(4))
    for addr in (THRESH, ZMIN, SEED):
        script.read(addr)

    # a core reset returns every register to its reset value
    script.write(THRESH, rng.getrandbits(16))
    script.write(SEED, rng.getrandbits(32))
    script.sent()
    script.core_reset()
    for addr in REGISTERS:
        script.read(addr)

    # an APB reset leaves the registers alone
    script.write(ZMIN, rng.getrandbits(18))
    script.write(IRQ_ENABLE, 1)
    script.sent()
    script.apb_reset()
    for addr in REGISTERS:
        script.read(addr)

    # random mix
    for _ in range(600):
        pick = rng.random()
        addr = random_address(rng)
        if pick < 0.45:
            script.read(addr)
        elif pick < 0.85:
            script.write(addr, rng.getrandbits(32), rng.getrandbits(4) | rng.choice([0, 0xF]))
        elif pick < 0.92:
            script.inputs(rng)
        elif pick < 0.98:
            script.sent()
        elif pick < 0.99:
            script.core_reset()
        else:
            script.apb_reset()

    return script, csr


def main():
    parser = argparse.ArgumentParser(description="Write the register crossing's test script")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--num-hyp", type=int, default=NUM_HYP)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--plant", action="store_true", help="corrupt one expected value")
    args = parser.parse_args()

    script, csr = make_script(args.seed, args.num_hyp)
    if args.plant:
        line = int(script.lines[2], 16) ^ (1 << 108)
        script.lines[2] = f"{line:048x}"

    args.out.mkdir(parents=True, exist_ok=True)
    banner = "// generated by model/csr.py, seed {}\n".format(args.seed)
    (args.out / "csr_script.hex").write_text(banner + "\n".join(script.lines) + "\n")
    words = csr.lists[0] + csr.lists[1]
    (args.out / "csr_lists.hex").write_text(banner + "\n".join(f"{w:08x}" for w in words) + "\n")
    (args.out / "csr_script.len").write_text(f"{len(script.lines)}\n")
    print(f"{len(script.lines)} steps written to {args.out}")


if __name__ == "__main__":
    main()

# ------------------------------------------------------------------
# compile.py
# Solver block scheduler, register allocator and encoder
# ------------------------------------------------------------------
import math
import re
from dataclasses import dataclass, field as dataclass_field
from pathlib import Path


# ------------------------------------------------------------------
# Machine constants
# ------------------------------------------------------------------
ROOT = Path(__file__).resolve().parents[2]


def package_constant(name, default=None):
    text = (ROOT / "rtl" / "ransac_pkg.sv").read_text()
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if match:
        return int(match.group(1))
    if default is None:
        raise KeyError(f"{name} is not in ransac_pkg")
    return default


FMA_LATENCY = package_constant("FMA_LATENCY")

# An instruction is fetched in cycle c, reads its operands in c + 1 and enters
# the FMA or the side unit in c + 2. The FMA result is written at the end of
# c + 2 + L and a side result at the end of c + 2, so an instruction fetched
# that many cycles later reads it.
WRITE_FMA = 2 + FMA_LATENCY
WRITE_SIDE = 2
WRITE_FIX = 3

# p3p outputs stay in place until the hypothesis writer has taken them
CAPTURE_SLOTS = 4

NUM_REGS = 128
BANK_REGS = NUM_REGS // 2
NUM_CONSTS = 64
NUM_SLOTS = 8
PC_BITS = 12

# ------------------------------------------------------------------
# Instruction set
# ------------------------------------------------------------------
OPCODES = {
    "NOP": 0,
    "FMA": 1,    # a * b + c
    "RCP": 2,    # rcp_seed(a)
    "RSQ": 3,    # rsq_seed(a)
    "MOV": 4,    # a
    "SELF": 5,   # finite(a) ? t : f
    "SLT": 6,    # a < c ? t : f
    "SLTA": 7,   # latch a < c and t, no write
    "SLTB": 8,   # latched ? t : f
    "FLD": 9,    # record field to FP32
    "HFLD": 10,  # hypothesis field to FP32
    "FIX": 11,   # FP32 to fixed point
    "FLAG": 12,  # 1 when a is not zero
}
OPNAMES = {code: name for name, code in OPCODES.items()}
FMA_UNIT = ("FMA", "RCP", "RSQ")
ROUTED = ("SELF", "SLT", "SLTA", "SLTB")

# operand routes of the select ops; the fourth route is a hard-wired +0
ROUTE_A, ROUTE_B, ROUTE_C, ROUTE_ZERO = 0, 1, 2, 3

# fixed-point formats of FIX
FIX_FORMATS = {(14, 16, True): 0, (0, 18, True): 1, (16, 16, False): 2}

RECORD_FIELD_INDEX = {"x": 0, "y": 1, "z": 2, "u": 3, "v": 4}
HYP_FIELD_NAMES = ("r00", "r01", "r02", "r10", "r11", "r12", "r20", "r21", "r22",
                   "tx", "ty", "tz")
HYP_FIELD_INDEX = {name: index for index, name in enumerate(HYP_FIELD_NAMES)}

# word layout, least significant first
WORD_FIELDS = (("op", 4), ("dst", 7), ("ra", 7), ("rb", 7), ("rc", 7), ("mod", 6),
               ("kmask", 3), ("ext", 8))
WORD_BITS = sum(width for _, width in WORD_FIELDS)

SIGN = 0x80000000
ONE = 0x3F800000


def apply_modifiers(bits, flip, clear):
    if clear:
        bits &= ~SIGN & 0xFFFFFFFF
    if flip:
        bits ^= SIGN
    return bits


def compose(inner, outer):
    """Modifiers (flip, clear) of outer applied after inner."""
    flip_in, clear_in = inner
    flip_out, clear_out = outer
    if clear_out:
        return (flip_out, 1)
    return (flip_in ^ flip_out, clear_in)


# ------------------------------------------------------------------
# Instruction word
# ------------------------------------------------------------------
@dataclass
class Word:
    op: int = 0
    dst: int = 0
    ra: int = 0
    rb: int = 0
    rc: int = 0
    mod: int = 0
    kmask: int = 0
    ext: int = 0

    def pack(self):
        value, shift = 0, 0
        for name, width in WORD_FIELDS:
            part = getattr(self, name)
            assert 0 <= part < (1 << width), (name, part)
            value |= part << shift
            shift += width
        return value

    @classmethod
    def unpack(cls, value):
        word, shift = cls(), 0
        for name, width in WORD_FIELDS:
            setattr(word, name, (value >> shift) & ((1 << width) - 1))
            shift += width
        return word


# ------------------------------------------------------------------
# Operands and nodes
# ------------------------------------------------------------------
@dataclass(frozen=True)
class Ref:
    kind: str          # "val", "state" or "const"
    key: object        # value id, state name or constant bits
    flip: int = 0
    clear: int = 0

    def port_key(self):
        if self.kind == "const":
            return ("const", apply_modifiers(self.key, self.flip, self.clear))
        return (self.kind, self.key, self.flip, self.clear)

    @property
    def plain(self):
        return not self.flip and not self.clear


@dataclass
class Node:
    op: str
    srcs: list
    value: object = None       # value id written, or None
    attrs: dict = dataclass_field(default_factory=dict)
    pinned: object = None      # fixed register name ("state", name) or ("out", name)
    index: int = 0
    slot: int = -1

    @property
    def width(self):
        return 2 if self.op == "SLTA" else 1

    @property
    def write_offset(self):
        if self.op in FMA_UNIT:
            return WRITE_FMA
        return WRITE_FIX if self.op == "FIX" else WRITE_SIDE


class CompileError(Exception):
    pass


# ------------------------------------------------------------------
# Lowering of the builder IR
# ------------------------------------------------------------------
def lower(block, copies=1):
    """Nodes of one block; copies > 1 chains the state through repeated graphs."""
    nodes = []
    set_states = {}
    outputs = []
    current_state = {}
    for copy in range(copies):
        local = {}
        for opname, dst, srcs, attrs in block.ops:
            def ref(source):
                return local[source]

            if opname == "const":
                local[dst] = Ref("const", attrs["value"])
            elif opname == "state":
                name = attrs["name"]
                if name in current_state:
                    local[dst] = current_state[name]
                else:
                    local[dst] = Ref("state", name)
            elif opname in ("neg", "abs"):
                inner = ref(srcs[0])
                flip, clear = compose((inner.flip, inner.clear),
                                      (1, 0) if opname == "neg" else (0, 1))
                if inner.kind == "const":
                    local[dst] = Ref("const", apply_modifiers(inner.key, flip, clear))
                else:
                    local[dst] = Ref(inner.kind, inner.key, flip, clear)
            elif opname == "field":
                value = ("v", copy, dst)
                nodes.append(Node("FLD", [], value,
                                  {"slot": attrs["slot"] + copy * _slots_of(block),
                                   "name": attrs["name"]}))
                local[dst] = Ref("val", value)
            elif opname == "field_hyp":
                value = ("v", copy, dst)
                nodes.append(Node("HFLD", [], value, {"name": attrs["name"]}))
                local[dst] = Ref("val", value)
            elif opname == "fma":
                value = ("v", copy, dst)
                a, b, c = (ref(s) for s in srcs)
                nodes.append(_fma_node(a, b, c, value))
                local[dst] = Ref("val", value)
            elif opname in ("rcp_seed", "rsq_seed"):
                value = ("v", copy, dst)
                op = "RCP" if opname == "rcp_seed" else "RSQ"
                nodes.append(Node(op, [ref(srcs[0])], value))
                local[dst] = Ref("val", value)
            elif opname == "select_lt":
                value = ("v", copy, dst)
                nodes.append(Node("SLT", [ref(s) for s in srcs], value))
                local[dst] = Ref("val", value)
            elif opname == "select_finite":
                value = ("v", copy, dst)
                nodes.append(Node("SELF", [ref(s) for s in srcs], value))
                local[dst] = Ref("val", value)
            elif opname == "set_state":
                set_states.setdefault(copy, {})[attrs["name"]] = ref(srcs[0])
            elif opname == "out_fixed":
                fmt = FIX_FORMATS[(attrs["frac"], attrs["width"], attrs["signed"])]
                outputs.append(Node("FIX", [ref(srcs[0])], ("o", copy, attrs["name"]),
                                    {"format": fmt, "name": attrs["name"]},
                                    pinned=("out", attrs["name"])))
            elif opname == "out_flag":
                outputs.append(Node("FLAG", [ref(srcs[0])], ("o", copy, attrs["name"]),
                                    {"name": attrs["name"]}, pinned=("out", attrs["name"])))
            elif opname == "out_fp":
                outputs.append(Node("MOV", [ref(srcs[0])], ("o", copy, attrs["name"]),
                                    {"name": attrs["name"]}, pinned=("out", attrs["name"])))
            else:
                raise CompileError(f"{block.name}: operation {opname} is not supported")
        current_state.update(set_states.get(copy, {}))
    if copies > 1 and outputs:
        raise CompileError(f"{block.name}: chained copies cannot have outputs")
    nodes.extend(outputs)
    final_state = current_state
    return nodes, final_state


def _slots_of(block):
    slots = [attrs["slot"] for opname, _, _, attrs in block.ops if opname == "field"]
    return max(slots) + 1 if slots else 0


def _fma_node(a, b, c, value):
    return Node("FMA", [a, b, c], value)


# ------------------------------------------------------------------
# Operand legalization
# ------------------------------------------------------------------
def _sources(srcs):
    return {r.port_key() for r in srcs} - {("const", 0)}


def legalize(nodes):
    """Split the selects that need four distinct sources."""
    for node in nodes:
        if node.op == "SLT" and len(_sources(node.srcs)) > 3:
            node.op = "SLTA"
    return nodes


# ------------------------------------------------------------------
# Compiled block
# ------------------------------------------------------------------
@dataclass
class Compiled:
    name: str
    barrel: bool
    words: list
    length: int
    release: int            # last slot that reads a record field, -1 for none
    fields: bool
    state_writes: dict      # state name -> last slot that writes it
    state_reads: dict       # state name -> first slot that reads it
    registers_used: int
    nodes: list
    tail: int = 0
    entry: int = 0


class BlockCompiler:
    def __init__(self, block, *, barrel=False, copies=1, state_regs=None,
                 out_regs=None, live_in=(), live_out=(), consts=None,
                 registers=None, capture=False):
        self.capture = capture
        self.block = block
        self.name = block.name
        self.barrel = barrel
        self.copies = copies
        self.state_regs = state_regs or {}
        self.out_regs = out_regs if out_regs is not None else {}
        self.live_in = set(live_in)
        self.live_out = set(live_out)
        self.consts = consts if consts is not None else ConstTable()
        self.registers = registers or (BANK_REGS if barrel else NUM_REGS)
        self.stride = 2 if barrel else 1
        self.raw = math.ceil(WRITE_FMA / self.stride)

    def latency(self, node):
        return math.ceil(node.write_offset / self.stride)

    def write_cycles(self, node, slot):
        last = slot + node.width - 1
        return {self.stride * last + node.write_offset + k for k in range(self.stride)}

    # --------------------------------------------------------------
    def run(self):
        nodes, final_state = lower(self.block, copies=self.copies)
        nodes = legalize(nodes)
        self._state_sinks(nodes, final_state)
        for index, node in enumerate(nodes):
            node.index = index
        self.nodes = nodes
        self._graph()
        critical = dict(self.priority)
        best = None
        last_error = None
        # the longest path first, then program order mixed in under a register limit
        for weight, margin in ((None, None), (2.0, 2), (2.0, 4), (2.0, 8), (1.0, 8), (1.0, 16)):
            if weight is None:
                self.priority = dict(critical)
            else:
                self.priority = {n.index: critical[n.index] * weight - n.index for n in nodes}
            self._schedule(None if margin is None else self.registers - margin)
            try:
                self._allocate()
            except CompileError as error:
                last_error = error
                continue
            if best is None or self.length < best[0]:
                best = (self.length, weight, margin)
            if weight is None:
                break
        if best is None:
            raise last_error
        _, weight, margin = best
        if weight is None:
            self.priority = dict(critical)
        else:
            self.priority = {n.index: critical[n.index] * weight - n.index for n in nodes}
        self._schedule(None if margin is None else self.registers - margin)
        self._allocate()
        return self._encode()

    # --------------------------------------------------------------
    def _state_sinks(self, nodes, final_state):
        """Decide, for each state written, between in place and a move."""
        producers = {n.value: n for n in nodes if n.value is not None}
        self.in_place = {}
        taken = set()
        for name, ref in sorted(final_state.items()):
            if ref.kind == "state" and ref.key == name and ref.plain:
                continue
            if name not in self.live_out:
                continue
            if name not in self.state_regs:
                raise CompileError(f"{self.name}: state {name} has no register")
            if (ref.kind == "val" and ref.plain and ref.key not in taken
                    and producers[ref.key].pinned is None
                    and not self._reads_state_after(nodes, producers[ref.key], name)):
                producers[ref.key].pinned = ("state", name)
                taken.add(ref.key)
                self.in_place[name] = producers[ref.key]
            else:
                move = Node("MOV", [ref], ("s", name), {}, pinned=("state", name))
                nodes.append(move)
                self.in_place[name] = move

    def _reads_state_after(self, nodes, producer, name):
        """True when a reader of the old state depends on the new value."""
        users = {}
        for node in nodes:
            for ref in node.srcs:
                if ref.kind == "val":
                    users.setdefault(ref.key, []).append(node)
        seen = set()
        stack = [producer]
        while stack:
            node = stack.pop()
            for user in users.get(node.value, []):
                if id(user) in seen:
                    continue
                seen.add(id(user))
                if any(r.kind == "state" and r.key == name for r in user.srcs):
                    return True
                stack.append(user)
        return False

    # --------------------------------------------------------------
    def _graph(self):
        self.producer = {n.value: n for n in self.nodes if n.value is not None}
        self.users = {n.index: [] for n in self.nodes}
        for node in self.nodes:
            for key in {r.key for r in node.srcs if r.kind == "val"}:
                self.users[self.producer[key].index].append(node)
        # anti dependences: the new value of a state is written after the old is read
        self.anti = {n.index: [] for n in self.nodes}
        for name, writer in self.in_place.items():
            for node in self.nodes:
                if node is writer:
                    continue
                if any(r.kind == "state" and r.key == name for r in node.srcs):
                    self.anti[writer.index].append(node)
        self.source = {n.index: n.op in ("FLD", "HFLD") or
                       (n.op == "MOV" and all(r.kind == "const" for r in n.srcs)
                        and n.pinned is None)
                       for n in self.nodes}
        # priority: longest latency path to the end
        order = self._topological()
        self.priority = {}
        for node in reversed(order):
            best = node.width
            for user in self.users[node.index]:
                best = max(best, node.width - 1 + self.latency(node)
                           + self.priority[user.index])
            self.priority[node.index] = best
        self.order = order

    def _topological(self):
        indegree = {n.index: 0 for n in self.nodes}
        for node in self.nodes:
            indegree[node.index] = len({r.key for r in node.srcs if r.kind == "val"})
        ready = [n for n in self.nodes if indegree[n.index] == 0]
        order = []
        while ready:
            node = ready.pop()
            order.append(node)
            for user in self.users[node.index]:
                indegree[user.index] -= 1
                if indegree[user.index] == 0:
                    ready.append(user)
        if len(order) != len(self.nodes):
            raise CompileError(f"{self.name}: the graph has a cycle")
        return order

    # --------------------------------------------------------------
    def _schedule(self, pressure):
        """List scheduling, the longest path first, under a register limit."""
        nodes = self.nodes
        waiting = {n.index: len({r.key for r in n.srcs if r.kind == "val"}) for n in nodes}
        earliest = {n.index: 0 for n in nodes}
        remaining_users = {n.index: len(self.users[n.index]) for n in nodes}
        anti_left = {n.index: len(self.anti[n.index]) for n in nodes}
        anti_target = {}
        for writer, readers in self.anti.items():
            for reader in readers:
                anti_target.setdefault(reader.index, []).append(self.nodes[writer])
        ready = {n.index for n in nodes if waiting[n.index] == 0 and anti_left[n.index] == 0}
        inner_left = {n.index: len({r.key for r in n.srcs if r.kind == "val"
                                    and not self.source[self.producer[r.key].index]})
                      for n in nodes}
        lazy_open = {n.index: False for n in nodes}
        for node in nodes:
            if inner_left[node.index] == 0:
                for key in {r.key for r in node.srcs if r.kind == "val"}:
                    lazy_open[self.producer[key].index] = True
        busy = set()
        # A block may start right after one whose last FMA results are still in
        # flight, so its own first results wait until those have landed.
        writes = set(range(WRITE_FMA + 1))
        done = 0
        slot = 0
        live = 0
        stalled = 0
        releases = {}
        for node in nodes:
            node.slot = -1
        while done < len(nodes):
            live -= releases.pop(slot, 0)
            candidates = sorted((i for i in ready if earliest[i] <= slot
                                 and (not self.source[i] or lazy_open[i] or pressure is None)),
                                key=lambda i: (-self.priority[i], i))
            chosen = None
            forced = stalled > self.raw + 2
            best_net = None
            for index in candidates:
                node = nodes[index]
                if slot in busy:
                    break
                if node.width == 2 and (slot + 1) in busy:
                    continue
                if node.value is not None and self.write_cycles(node, slot) & writes:
                    continue
                if pressure is None or live < pressure:
                    chosen = node
                    break
                frees = sum(1 for r in {r.key for r in node.srcs if r.kind == "val"}
                            if remaining_users[self.producer[r].index] == 1
                            and self.producer[r].pinned is None)
                net = (1 if node.value is not None and node.pinned is None else 0) - frees
                if best_net is None or net < best_net:
                    best_net = net
                    chosen = node
            if chosen is not None and best_net is not None and best_net > 0 and not forced:
                chosen = None
            if chosen is None:
                stalled = stalled + 1 if candidates else 0
                slot += 1
                if slot > 200000:
                    raise CompileError(f"{self.name}: the schedule does not close")
                continue
            stalled = 0
            node = chosen
            node.slot = slot
            if node.value is not None:
                writes |= self.write_cycles(node, slot)
            busy.add(slot)
            if node.width == 2:
                busy.add(slot + 1)
            ready.discard(node.index)
            done += 1
            if node.value is not None and node.pinned is None:
                live += 1
            for key in {r.key for r in node.srcs if r.kind == "val"}:
                producer = self.producer[key]
                remaining_users[producer.index] -= 1
                if remaining_users[producer.index] == 0 and producer.pinned is None:
                    releases[slot + 1] = releases.get(slot + 1, 0) + 1
            if node.value is not None and not self.users[node.index] and node.pinned is None:
                gone = slot + node.width + self.latency(node)
                releases[gone] = releases.get(gone, 0) + 1
            ready_at = slot + node.width - 1 + self.latency(node)
            for user in self.users[node.index]:
                earliest[user.index] = max(earliest[user.index], ready_at)
                if not self.source[node.index]:
                    inner_left[user.index] -= 1
                    if inner_left[user.index] == 0:
                        for key in {r.key for r in user.srcs if r.kind == "val"}:
                            lazy_open[self.producer[key].index] = True
                waiting[user.index] -= 1
                if waiting[user.index] == 0 and anti_left[user.index] == 0:
                    ready.add(user.index)
            for writer in anti_target.get(node.index, []):
                anti_left[writer.index] -= 1
                limit = node.slot + node.width - self.latency(writer) - (writer.width - 1)
                earliest[writer.index] = max(earliest[writer.index], limit)
                if anti_left[writer.index] == 0 and waiting[writer.index] == 0:
                    ready.add(writer.index)
        self.length = max(n.slot + n.width for n in nodes) if nodes else 0

    # --------------------------------------------------------------
    def _allocate(self):
        """Interval allocation over slots, with fixed registers for state and outputs."""
        end = self.length + self.raw + 4
        intervals = []          # (start, stop, value, fixed register or None)
        last_read = {}
        first_read_state = {}
        last_read_state = {}
        for node in self.nodes:
            for position, ref in enumerate(node.srcs):
                read = node.slot + (1 if node.op == "SLTA" and position == 3 else 0)
                if ref.kind == "val":
                    last_read[ref.key] = max(last_read.get(ref.key, -1), read)
                elif ref.kind == "state":
                    last_read_state[ref.key] = max(last_read_state.get(ref.key, -1), read)
                    first_read_state[ref.key] = min(first_read_state.get(ref.key, read), read)
        self.first_read_state = first_read_state
        fixed = {}
        if self.capture:
            for register in self.out_regs.values():
                fixed.setdefault(register, []).append((-1, CAPTURE_SLOTS))
        for name in self.state_regs:
            register = self.state_regs[name]
            if name in self.live_in and (name in last_read_state or name in self.live_out):
                if name in self.in_place:
                    stop = last_read_state.get(name, -1)
                    if stop >= 0:
                        fixed.setdefault(register, []).append((-1, stop))
                else:
                    fixed.setdefault(register, []).append((-1, end))
            elif name in last_read_state:
                raise CompileError(f"{self.name}: state {name} is read but never written")
        values = []
        for node in self.nodes:
            if node.value is None:
                continue
            start = node.slot + node.width - 1 + self.latency(node)
            if node.pinned is not None:
                kind, name = node.pinned
                register = self.state_regs[name] if kind == "state" else self.out_regs[name]
                fixed.setdefault(register, []).append((start, end))
                node.register = register
                continue
            stop = last_read.get(node.value, start)
            values.append((start, stop, node))
        for register, spans in fixed.items():
            spans.sort()
            for (s0, e0), (s1, e1) in zip(spans, spans[1:]):
                if s1 <= e0:
                    raise CompileError(f"{self.name}: fixed register {register} overlaps")
        values.sort(key=lambda item: (item[0], item[1]))
        free_after = {r: -2 for r in range(self.registers)}
        used = set()
        for start, stop, node in values:
            best = None
            for register in range(self.registers):
                if free_after[register] >= start:
                    continue
                if any(not (stop < s or start > e) for s, e in fixed.get(register, [])):
                    continue
                if best is None or free_after[register] > free_after[best]:
                    best = register
            if best is None:
                raise CompileError(f"{self.name}: out of registers at slot {start}")
            free_after[best] = stop
            node.register = best
            used.add(best)
        used.update(fixed)
        self.registers_used = max(used) + 1 if used else 0
        self.last_read_state = last_read_state

    # --------------------------------------------------------------
    def _address(self, ref):
        if ref.kind == "val":
            return self.producer[ref.key].register
        if ref.kind == "state":
            return self.state_regs[ref.key]
        raise AssertionError

    def _encode(self):
        words = [Word() for _ in range(self.length)]
        release = -1
        for node in self.nodes:
            word = words[node.slot]
            word.op = OPCODES[node.op]
            if node.value is not None:
                word.dst = node.register
            if node.op == "FLD":
                word.ra = (node.attrs["slot"] << 3) | RECORD_FIELD_INDEX[node.attrs["name"]]
                release = max(release, node.slot)
            elif node.op == "HFLD":
                word.ra = HYP_FIELD_INDEX[node.attrs["name"]]
            elif node.op in ROUTED:
                self._encode_routed(node, word, words)
            else:
                self._encode_fixed(node, word)
            if node.op == "FIX":
                word.ext |= node.attrs["format"]
        state_writes = {}
        for name, writer in self.in_place.items():
            state_writes[name] = writer.slot + writer.width - 1
        compiled = Compiled(self.name, self.barrel, [w.pack() for w in words], self.length,
                            release, release >= 0, state_writes,
                            dict(self.first_read_state), self.registers_used, self.nodes)
        compiled.touches, compiled.late = self._touches()
        return compiled

    def _touches(self):
        """First read or write cycle of each register, and writes after the block."""
        contexts = range(self.stride)
        last_fetch = self.stride * self.length - 1
        touches = {}
        late = {}

        def physical(register, context):
            return register + BANK_REGS * context if self.barrel else register

        for node in self.nodes:
            for position, ref in enumerate(node.srcs):
                if ref.kind == "const":
                    continue
                read_slot = node.slot + (1 if node.op == "SLTA" and position == 3 else 0)
                for context in contexts:
                    cycle = self.stride * read_slot + context + 1
                    register = physical(self._address(ref), context)
                    touches[register] = min(touches.get(register, cycle), cycle)
            if node.value is None:
                continue
            for context in contexts:
                cycle = self.stride * (node.slot + node.width - 1) + context + node.write_offset
                register = physical(node.register, context)
                touches[register] = min(touches.get(register, cycle), cycle)
                if cycle > last_fetch:
                    late[register] = max(late.get(register, 0), cycle - last_fetch)
        return touches, late

    def _set_port(self, word, port, ref):
        address = self._address(ref)
        shift = {0: 0, 1: 2, 2: 4}[port]
        word.mod |= (ref.flip | (ref.clear << 1)) << shift
        setattr(word, ("ra", "rb", "rc")[port], address)

    def _port(self, word, port, ref):
        if ref.kind == "const":
            word.kmask |= 1 << port
            setattr(word, ("ra", "rb", "rc")[port], self.consts.index(ref.port_key()[1]))
        else:
            self._set_port(word, port, ref)

    def _encode_fixed(self, node, word):
        for port, ref in enumerate(node.srcs):
            self._port(word, port, ref)

    def _encode_routed(self, node, word, words):
        if node.op == "SLTA":
            self._route(word, node.srcs[:3])
            follow = words[node.slot + 1]
            follow.op = OPCODES["SLTB"]
            follow.dst = node.register
            self._route(follow, node.srcs[3:])
            word.dst = 0
        else:
            self._route(word, node.srcs)

    def _route(self, word, srcs):
        ports = {}
        for position, ref in enumerate(srcs):
            key = ref.port_key()
            if key == ("const", 0):
                word.ext |= ROUTE_ZERO << (2 * position)
                continue
            if key not in ports:
                ports[key] = len(ports)
                self._port(word, ports[key], ref)
            word.ext |= ports[key] << (2 * position)


# ------------------------------------------------------------------
# Constant table
# ------------------------------------------------------------------
class ConstTable:
    def __init__(self):
        self.values = []

    def index(self, bits):
        if bits not in self.values:
            if len(self.values) >= NUM_CONSTS:
                raise CompileError("the constant table is full")
            self.values.append(bits)
        return self.values.index(bits)


# ------------------------------------------------------------------
# Whole program
# ------------------------------------------------------------------
BLOCK_ORDER = ("p3p", "gn_init", "gn_guard", "gn_clear", "gn_accum4", "gn_accum1",
               "gn_solve", "gn_finish")
BLOCK_ID = {name: index for index, name in enumerate(BLOCK_ORDER)}
SUCCESSORS = {
    "p3p": ("p3p",),
    "gn_init": ("gn_guard", "gn_clear"),
    "gn_guard": ("gn_finish",),
    "gn_clear": ("gn_accum4", "gn_accum1"),
    "gn_accum4": ("gn_accum4", "gn_accum1", "gn_solve"),
    "gn_accum1": ("gn_accum1", "gn_solve"),
    "gn_solve": ("gn_clear", "gn_finish"),
    "gn_finish": (),
}
P3P_OUTPUTS = ("r00", "r01", "r02", "r10", "r11", "r12", "r20", "r21", "r22",
               "tx", "ty", "tz", "residual", "valid")
RESULT_OUTPUTS = ("qw", "qx", "qy", "qz", "tx", "ty", "tz", "refined", "refine_stopped")
STOP_STATE = "stop"


def guard_block():
    from model.solver.builder import Block
    block = Block("gn_guard")
    block.set_state(STOP_STATE, block.const(1.0))
    return block


def state_names(blocks):
    names = []
    for block in blocks.values():
        for opname, _, _, attrs in block.ops:
            if opname in ("state", "set_state") and attrs["name"] not in names:
                names.append(attrs["name"])
    return names


def block_states(block):
    reads, writes = set(), set()
    for opname, _, _, attrs in block.ops:
        if opname == "state":
            reads.add(attrs["name"])
        elif opname == "set_state":
            writes.add(attrs["name"])
    return reads, writes


class Program:
    """Every block compiled into one sequence ROM."""

    def __init__(self, blocks=None):
        from model.solver import programs
        if blocks is None:
            blocks = programs.build_all()
        self.source = dict(blocks)
        self.source.setdefault("gn_guard", guard_block())
        self.consts = ConstTable()
        self.consts.index(0)
        self.consts.index(ONE)
        names = state_names({k: v for k, v in self.source.items() if k != "p3p"})
        self.state_regs = {name: NUM_REGS - 1 - index for index, name in enumerate(names)}
        self.p3p_regs = {name: BANK_REGS - 1 - index for index, name in enumerate(P3P_OUTPUTS)}
        self.result_regs = {name: index for index, name in enumerate(RESULT_OUTPUTS)}
        self._liveness()
        self.compiled = {}
        for name in BLOCK_ORDER:
            self.compiled[name] = self._compile(name)
        self._tails()
        self._layout()

    # --------------------------------------------------------------
    def _sequence_block(self, name):
        if name in ("gn_accum4", "gn_accum1"):
            return self.source["gn_accum"]
        return self.source[name]

    def _liveness(self):
        gn = [n for n in BLOCK_ORDER if n != "p3p"]
        effects = {n: block_states(self._sequence_block(n)) for n in gn}
        live_in = {n: set() for n in gn}
        live_out = {n: set() for n in gn}
        changed = True
        while changed:
            changed = False
            for name in gn:
                out = set()
                for successor in SUCCESSORS[name]:
                    out |= live_in[successor]
                if name == "gn_solve":
                    out.add(STOP_STATE)
                reads, writes = effects[name]
                inside = reads | (out - writes)
                if out != live_out[name] or inside != live_in[name]:
                    live_out[name], live_in[name] = out, inside
                    changed = True
        if live_in["gn_init"]:
            raise CompileError(f"gn_init reads state that nothing wrote: {sorted(live_in['gn_init'])}")
        self.live_in, self.live_out = live_in, live_out

    def _compile(self, name):
        if name == "p3p":
            compiler = BlockCompiler(self.source["p3p"], barrel=True, out_regs=self.p3p_regs,
                                     consts=self.consts, capture=True)
        else:
            copies = {"gn_accum2": 2, "gn_accum4": 4}.get(name, 1)
            block = self._sequence_block(name)
            out_regs = self.result_regs if name == "gn_finish" else {}
            compiler = BlockCompiler(block, copies=copies, state_regs=self.state_regs,
                                     out_regs=out_regs, live_in=self.live_in[name],
                                     live_out=self.live_out[name], consts=self.consts)
            compiler.name = name
        compiled = compiler.run()
        compiled.name = name
        if not compiled.words:
            compiled.words = [Word().pack()]
            compiled.length = 1
        return compiled

    def _tails(self):
        """Cycles a block must wait for its predecessor; the sequencer has none to give."""
        for name, block in self.compiled.items():
            tail = 0
            for successor in SUCCESSORS[name]:
                touches = self.compiled[successor].touches
                for register, cycle in block.late.items():
                    if register in touches:
                        tail = max(tail, cycle - touches[register])
            block.tail = tail
            if tail:
                raise CompileError(f"{name} needs {tail} cycles before its successor")

    def _layout(self):
        self.rom = []
        for name in BLOCK_ORDER:
            block = self.compiled[name]
            block.entry = len(self.rom)
            self.rom.extend(block.words)
        if len(self.rom) > (1 << PC_BITS):
            raise CompileError(f"the program takes {len(self.rom)} words")

    # --------------------------------------------------------------
    def summary(self):
        lines = []
        for name in BLOCK_ORDER:
            block = self.compiled[name]
            lines.append(f"{name:10s} entry {block.entry:5d} length {block.length:5d} "
                         f"tail {block.tail:2d} release {block.release:5d} "
                         f"registers {block.registers_used:3d}")
        lines.append(f"words {len(self.rom)} of {WORD_BITS} bits, constants {len(self.consts.values)}")
        return "\n".join(lines)


# ------------------------------------------------------------------
# SystemVerilog images
# ------------------------------------------------------------------
GENERATOR = "model/gen_solver_rom.py"


def banner(name, description):
    rule = "// " + "-" * 66
    return f"{rule}\n// {name}\n// {description}\n{rule}\n"


def rom_text(program):
    width = WORD_BITS
    digits = (width + 3) // 4
    lines = [banner("ransac_solver_rom.sv", f"Solver sequence ROM, generated by {GENERATOR}"), ""]
    lines += [
        "module ransac_solver_rom",
        "  import ransac_solver_map_pkg::*;",
        "(",
        "  input  logic [PC_BITS-1:0]   pc,",
        "  output logic [WORD_BITS-1:0] word",
        ");",
        "",
        "  always_comb begin",
        "    case (pc)",
    ]
    for address, value in enumerate(program.rom):
        if value:
            lines.append(f"      {PC_BITS}'d{address}: word = {width}'h{value:0{digits}x};")
    lines += [
        "      default: word = '0;",
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def map_text(program):
    lines = [banner("ransac_solver_map_pkg.sv", f"Solver block table and register map, generated by {GENERATOR}"), ""]
    lines.append("package ransac_solver_map_pkg;")
    lines.append("")

    def param(kind, name, value, comment=None):
        text = f"  localparam {kind} {name:<18s} = {value};"
        lines.append(text)

    lines.append("  // sizes")
    param("int", "PC_BITS", PC_BITS)
    param("int", "WORD_BITS", WORD_BITS)
    param("int", "NUM_REGS", NUM_REGS)
    param("int", "REG_BITS", (NUM_REGS - 1).bit_length())
    param("int", "NUM_BLOCKS", len(BLOCK_ORDER))
    param("int", "NUM_SLOTS", NUM_SLOTS)
    lines.append("")
    lines.append("  // word fields")
    shift = 0
    for name, width in WORD_FIELDS:
        param("int", f"W_{name.upper()}_LSB", shift)
        shift += width
    lines.append("")
    lines.append("  // operations")
    for name, code in OPCODES.items():
        param("logic [3:0]", f"OP_{name}", f"4'd{code}")
    lines.append("")
    lines.append("  // blocks")
    for name in BLOCK_ORDER:
        param("int", "B_" + name.upper(), BLOCK_ID[name])
    lines.append("")
    for label, attribute in (("ENTRY", "entry"), ("LAST", None), ("TAIL", "tail"),
                             ("RELEASE", "release")):
        values = []
        for name in BLOCK_ORDER:
            block = program.compiled[name]
            if attribute is None:
                value = block.entry + block.length - 1
            elif attribute == "release":
                value = block.entry + block.release if block.release >= 0 else 0
            else:
                value = getattr(block, attribute)
            values.append(f"{PC_BITS}'d{value}")
        lines.append(f"  localparam logic [PC_BITS-1:0] BLOCK_{label} [NUM_BLOCKS] = '{{")
        lines.append("    " + ", ".join(values))
        lines.append("  };")
    for label, attribute in (("BARREL", "barrel"), ("FIELDS", "fields")):
        bits = "".join("1" if getattr(program.compiled[name], attribute) else "0"
                       for name in reversed(BLOCK_ORDER))
        param(f"logic [NUM_BLOCKS-1:0]", f"BLOCK_{label}", f"{len(BLOCK_ORDER)}'b{bits}")
    lines.append("")
    lines.append("  // p3p outputs, register within each bank")
    for name in P3P_OUTPUTS:
        param("int", "P3P_" + name.upper(), program.p3p_regs[name])
    lines.append("")
    lines.append("  // refine results and the stop flag")
    for name in RESULT_OUTPUTS:
        param("int", "RES_" + name.upper(), program.result_regs[name])
    param("int", "STOP_REG", program.state_regs[STOP_STATE])
    lines.append("")
    lines.append("  // constant table")
    lines.append("  function automatic logic [31:0] solver_const(input logic [5:0] index);")
    lines.append("    case (index)")
    for index, value in enumerate(program.consts.values):
        lines.append(f"      6'd{index}: solver_const = 32'h{value:08x};")
    lines.append("      default: solver_const = 32'h00000000;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("endpackage")
    lines.append("")
    return "\n".join(lines)


def write_images(program, folder):
    folder = Path(folder)
    (folder / "ransac_solver_rom.sv").write_text(rom_text(program))
    (folder / "ransac_solver_map_pkg.sv").write_text(map_text(program))

# ------------------------------------------------------------------
# machine.py
# Cycle-accurate model of the solver running its ROM
# ------------------------------------------------------------------
from model import fp32
from model.solver import builder
from model.solver.compile import (
    BANK_REGS, BLOCK_ID, FMA_LATENCY, NUM_REGS, NUM_SLOTS, OPNAMES, P3P_OUTPUTS,
    RESULT_OUTPUTS, STOP_STATE, Program, Word)

# ------------------------------------------------------------------
# Memory latencies of the surroundings, as in the store RTL
# ------------------------------------------------------------------
CORR_RD_LAT_B = 5
HYP_RD_LAT = 2
LIST_RD_LAT = 3
SAMPLER_GAP = 3
MIN_REFINE_INLIERS = 4
FIX_FORMATS = {0: (14, 16, True), 1: (0, 18, True), 2: (16, 16, False)}
FIELD_NAMES = ("x", "y", "z", "u", "v")
SIGN = 0x80000000

B = BLOCK_ID


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pack_record(fields):
    value = 0
    for position, name in enumerate(FIELD_NAMES + ("id",)):
        value |= (fields.get(name, 0) & 0xFFFF) << (16 * position)
    return value


def unpack_hyp(word):
    fields = {}
    for index, name in enumerate(("r00", "r01", "r02", "r10", "r11", "r12", "r20", "r21", "r22")):
        fields[name] = signed(word >> (16 * index), 16)
    for index, name in enumerate(("tx", "ty", "tz")):
        fields[name] = signed(word >> (144 + 18 * index), 18)
    return fields


class Environment:
    """The stores, the sampler and a command driver in the manner of ransac_ctrl."""

    def __init__(self, records, quads, commands, buffer=0, hyps=None, inlier_list=None):
        self.records = records            # index -> 96-bit record
        self.quads = list(quads)          # 40-bit quadruples in draw order
        self.commands = list(commands)    # ("hyp", h) or ("refine", h, listed, list_select)
        self.buffer = buffer
        self.hyps = dict(hyps or {})      # hypothesis store contents
        self.inlier_list = list(inlier_list or [])

    def reset(self):
        self.cmd_valid = 0
        self.cmd_index = 0
        self.cmd_gap = 0
        self.hyp_done = 0
        self.hyp_issued = 0
        self.samp_valid = 1 if self.quads else 0
        self.samp_index = 0
        self.samp_wait = 0
        self.b_pipe = [None] * CORR_RD_LAT_B
        self.hyp_pipe = [None] * HYP_RD_LAT
        self.list_pipe = [None] * LIST_RD_LAT
        self.res_ready = 0
        self.result = None
        self.writes = []
        self.dones = []


class Machine:
    def __init__(self, program=None):
        self.program = program or Program()
        self.rom = [Word.unpack(w) for w in self.program.rom]
        self.consts = self.program.consts.values
        self.blocks = [self.program.compiled[name] for name in sorted(B, key=B.get)]
        self.regs = [0] * NUM_REGS

    # --------------------------------------------------------------
    # Datapath
    # --------------------------------------------------------------
    def _operand(self, word, port, ctx, barrel):
        field = (word.ra, word.rb, word.rc)[port]
        if (word.kmask >> port) & 1:
            return self.consts[field & 63] if (field & 63) < len(self.consts) else 0
        address = ((ctx << 6) | (field & 63)) if barrel else field
        value = self.regs[address]
        modifier = (word.mod >> (2 * port)) & 3
        if modifier & 2:
            value &= ~SIGN & 0xFFFFFFFF
        if modifier & 1:
            value ^= SIGN
        return value

    def _field(self, word, ctx, barrel):
        if OPNAMES[word.op] == "HFLD":
            index = word.ra & 15
            if index < 9:
                return signed(self.pose_raw >> (16 * index), 16), 14
            return signed(self.pose_raw >> (144 + 18 * (index - 9)), 18), 0
        slot = ((ctx << 2) | ((word.ra >> 3) & 3)) if barrel else (word.ra >> 3) & 7
        field = word.ra & 7
        record = self.slots[slot]
        raw = signed(record >> (16 * field), 16) if field < 5 else 0
        return raw, (13 if field >= 3 else 0)

    @staticmethod
    def _route(code, a, b, c):
        return (a, b, c, 0)[code]

    # --------------------------------------------------------------
    # One command sequence
    # --------------------------------------------------------------
    def run(self, env, limit=400000):
        env.reset()
        self.slots = [0] * NUM_SLOTS
        self.pose_raw = 0
        s = self._reset_state()
        cycle = 0
        while cycle < limit:
            self._cycle(s, env, cycle)
            cycle += 1
            if env.cmd_index >= len(env.commands) and not env.cmd_valid and s["idle"]:
                break
        else:
            raise RuntimeError("the solver did not finish")
        return cycle

    def _reset_state(self):
        return {
            "phase": "IDLE", "block": B["p3p"], "pc": 0, "ctx": 0, "drain": 0,
            "iteration": 0, "remaining": 0, "cmd_ready": 0, "samp_take": 0,
            "pend_valid": [0, 0], "pend_quad_ok": [0, 0], "pend_hyp": [0, 0],
            "pend_quad": [0, 0], "pair_fetching": 0, "ref_pending": 0, "ref_active": 0,
            "ref_hyp": 0, "ref_listed": 0, "ref_list": 0, "buffer": 0,
            "prefetch_active": 0, "prefetch_iteration": 0, "prefetch_remaining": 0,
            "res_valid": 0, "refine_done": 0, "run_count": 0, "run_hyp": [0, 0],
            "run_quad": [0, 0],
            # fetch
            "f_state": "IDLE", "from_list": 0, "count": 0, "issued": 0, "returned": 0,
            "indices": 0, "b_req": 0, "b_index": 0, "list_re": 0, "list_raddr": 0,
            "slot_full": 0, "hyp_re": 0, "hyp_raddr": 0, "hyp_loaded": 0,
            # writer
            "stage": 0, "hyp_we": 0, "done_w": 0, "held": None, "hyp_waddr": 0,
            "hyp_wdata": 0,
            # pipeline
            "ir": None, "x": None, "dst": [None] * FMA_LATENCY, "fix": None,
            "latch": [(0, 0), (0, 0)],
            "idle": False,
        }

    def _cycle(self, s, env, cycle):
        program = self.program
        blocks = self.blocks
        n = {}

        # ---- environment outputs this cycle
        cmd = env.commands[env.cmd_index] if env.cmd_index < len(env.commands) else None
        cmd_valid = env.cmd_valid
        b_rvalid = env.b_pipe[-1] is not None
        b_record = env.records.get(env.b_pipe[-1], 0) if b_rvalid else 0
        hyp_rvalid = env.hyp_pipe[-1] is not None
        hyp_rdata = env.hyp_pipe[-1] if hyp_rvalid else 0
        list_rvalid = env.list_pipe[-1] is not None
        list_rdata = env.list_pipe[-1] if list_rvalid else 0
        samp_valid = env.samp_valid
        samp_quad = env.quads[env.samp_index] if env.samp_index < len(env.quads) else 0
        res_ready = env.res_ready
        b_gnt = 1

        # ---- sequencer conditions
        block = s["block"]
        barrel = blocks[block].barrel
        phase = s["phase"]
        accept = cmd_valid and s["cmd_ready"]
        pend_count = s["pend_valid"][0] + s["pend_valid"][1]
        pend_quads = all((not s["pend_valid"][i]) or s["pend_quad_ok"][i] for i in range(2))
        fetch_busy = s["f_state"] != "IDLE"
        pair_ready = s["pair_fetching"] and s["slot_full"] and not fetch_busy
        entry = lambda b: blocks[b].entry
        last_pc = lambda b: blocks[b].entry + blocks[b].length - 1
        last = phase == "RUN" and s["pc"] == last_pc(block) and (s["ctx"] or not barrel)
        listed = s["ref_listed"]
        successor_drain = False
        if block == B["p3p"]:
            successor = B["p3p"]
        elif block == B["gn_init"]:
            successor = B["gn_guard"] if listed < MIN_REFINE_INLIERS else B["gn_clear"]
        elif block == B["gn_guard"]:
            successor = B["gn_finish"]
        elif block == B["gn_clear"]:
            successor = B["gn_accum4"] if listed >= 4 else B["gn_accum1"]
        elif block in (B["gn_accum4"], B["gn_accum1"]):
            if s["remaining"] == 0:
                successor = B["gn_solve"]
            elif s["remaining"] >= 4:
                successor = B["gn_accum4"]
            else:
                successor = B["gn_accum1"]
        else:
            successor = B["gn_finish"]
            successor_drain = True

        def ready(which):
            if which == B["p3p"]:
                return pair_ready
            if which == B["gn_init"]:
                return s["hyp_loaded"]
            if which in (B["gn_accum4"], B["gn_accum1"]):
                return s["slot_full"]
            return True

        group = 4 if s["prefetch_remaining"] >= 4 else 1
        pair_start = (not s["pair_fetching"] and not s["ref_active"] and pend_quads
                      and not s["slot_full"] and not fetch_busy
                      and (pend_count == 2 or (pend_count == 1 and s["ref_pending"])))
        list_start = s["ref_active"] and s["prefetch_active"] and not s["slot_full"] and not fetch_busy
        release = (phase == "RUN" and blocks[block].fields
                   and s["pc"] == blocks[block].entry + blocks[block].release
                   and (s["ctx"] or not barrel))
        trigger = last and block == B["p3p"]
        writer_busy = s["stage"] != 0
        start_refine = (s["ref_pending"] and not s["ref_active"] and pend_count == 0
                        and not s["pair_fetching"] and phase == "IDLE" and not writer_busy)
        drained = phase == "DRAIN" and s["drain"] == 0
        flush = drained and block == B["gn_finish"] and not fetch_busy
        stop_set = (self.regs[program.state_regs[STOP_STATE]] & 0x7FFFFFFF) != 0
        ir, x = s["ir"], s["x"]
        pipe_busy = (ir is not None or x is not None or any(d is not None for d in s["dst"])
                     or s["fix"] is not None)

        # ---- datapath: operand stage
        new_x = None
        if ir is not None:
            word, ctx, ir_barrel = ir
            op = OPNAMES[word.op]
            a = self._operand(word, 0, ctx, ir_barrel)
            b = self._operand(word, 1, ctx, ir_barrel)
            c = self._operand(word, 2, ctx, ir_barrel)
            field = self._field(word, ctx, ir_barrel) if op in ("FLD", "HFLD") else (0, 0)
            dst = ((ctx << 6) | (word.dst & 63)) if ir_barrel else word.dst
            new_x = (op, word.ext, ctx, dst, a, b, c, field)

        # ---- execute stage
        side_write = None
        fma_issue = None
        new_fix = None
        new_latch = list(s["latch"])
        if x is not None:
            op, ext, ctx, dst, a, b, c, field = x
            route = lambda k: self._route((ext >> (2 * k)) & 3, a, b, c)
            if op == "FMA":
                fma_issue = (dst, fp32.fma(a, b, c))
            elif op == "RCP":
                fma_issue = (dst, fp32.rcp_seed(a))
            elif op == "RSQ":
                fma_issue = (dst, fp32.rsq_seed(a))
            elif op == "MOV":
                side_write = (dst, a)
            elif op == "SELF":
                side_write = (dst, route(1) if fp32.is_finite(route(0)) else route(2))
            elif op == "SLT":
                side_write = (dst, route(2) if fp32.lt(route(0), route(1)) else route(3))
            elif op == "SLTA":
                new_latch[ctx] = (fp32.lt(route(0), route(1)), route(2))
            elif op == "SLTB":
                below, value = s["latch"][ctx]
                side_write = (dst, value if below else route(0))
            elif op in ("FLD", "HFLD"):
                raw, frac = field
                side_write = (dst, builder.fp32_from_fixed(raw, frac))
            elif op == "FLAG":
                side_write = (dst, int((a & 0x7FFFFFFF) != 0))
            elif op == "FIX":
                frac, width, is_signed = FIX_FORMATS[ext & 3]
                value = builder.fixed_from_fp32(a, frac, width, is_signed)
                new_fix = (dst, value & ((1 << width) - 1))

        # ---- write port
        writes = []
        if s["dst"][-1] is not None:
            writes.append(s["dst"][-1])
        if s["fix"] is not None:
            writes.append(s["fix"])
        if side_write is not None:
            writes.append(side_write)
        if len(writes) > 1:
            raise RuntimeError(f"cycle {cycle}: two results reach the write port")

        # ---- hypothesis writer (reads the registers before this edge)
        stage = s["stage"]
        hyp_we = 0
        done_w = 0
        hyp_waddr, hyp_wdata = s["hyp_waddr"], s["hyp_wdata"]
        held = s["held"]
        if stage & 4:
            hyp_we, done_w = 1, 1
            hyp_waddr = held[1][0]
            hyp_wdata = self._record(0, held[2][0])
        if stage & 8 and held[0] == 2:
            hyp_we, done_w = 1, 1
            hyp_waddr = held[1][1]
            hyp_wdata = self._record(BANK_REGS, held[2][1])
        n["stage"] = ((stage << 1) | int(trigger)) & 15
        n["held"] = (s["run_count"], list(s["run_hyp"]), list(s["run_quad"])) if trigger else held
        n["hyp_we"], n["done_w"], n["hyp_waddr"], n["hyp_wdata"] = hyp_we, done_w, hyp_waddr, hyp_wdata

        # ---- fetch engine
        f = s["f_state"]
        n.update({k: s[k] for k in ("f_state", "from_list", "count", "issued", "returned",
                                    "indices", "b_req", "b_index", "list_raddr", "slot_full",
                                    "hyp_raddr", "hyp_loaded")})
        n["list_re"] = 0
        returned = s["returned"]
        if b_rvalid:
            self._slot_write = (returned & 7, b_record & ((1 << 80) - 1))
            n["returned"] = returned + 1
        else:
            self._slot_write = None
        if f == "IDLE":
            n["returned"] = 0
            n["issued"] = 0
            if pair_start:
                quads = (s["pend_quad"][1] << 40) | s["pend_quad"][0]
                n["from_list"] = 0
                n["count"] = 8 if s["pend_valid"][1] else 4
                n["indices"] = quads >> 10
                n["b_req"] = 1
                n["b_index"] = quads & 1023
                n["f_state"] = "REQUEST"
            elif list_start:
                n["from_list"] = 1
                n["count"] = group
                n["list_re"] = 1
                n["list_raddr"] = (listed - s["prefetch_remaining"]) & 255
                n["f_state"] = "LIST"
        elif f == "LIST":
            n["f_state"] = "LIST_WAIT"
        elif f == "LIST_WAIT":
            if list_rvalid:
                n["b_req"] = 1
                n["b_index"] = list_rdata & 1023
                n["f_state"] = "REQUEST"
        elif f == "REQUEST":
            if b_gnt:
                n["issued"] = s["issued"] + 1
                if s["issued"] + 1 == s["count"]:
                    n["b_req"] = 0
                    n["f_state"] = "RETURN"
                elif s["from_list"]:
                    n["b_req"] = 0
                    n["list_re"] = 1
                    n["list_raddr"] = (s["list_raddr"] + 1) & 255
                    n["f_state"] = "LIST"
                else:
                    n["b_index"] = s["indices"] & 1023
                    n["indices"] = s["indices"] >> 10
        elif f == "RETURN":
            if returned + int(b_rvalid) == s["count"]:
                n["slot_full"] = 1
                n["f_state"] = "IDLE"
        if release or flush:
            n["slot_full"] = 0
        n["hyp_re"] = int(start_refine)
        if start_refine:
            n["hyp_raddr"] = s["ref_hyp"]
        if hyp_rvalid:
            n["hyp_loaded"] = 1
            self._pose_write = hyp_rdata
        else:
            self._pose_write = None
        if flush:
            n["hyp_loaded"] = 0

        # ---- sequencer registers
        for key in ("phase", "block", "pc", "ctx", "drain", "iteration", "remaining",
                    "pair_fetching", "ref_pending", "ref_active", "ref_hyp", "ref_listed",
                    "ref_list", "buffer", "prefetch_active", "prefetch_iteration",
                    "prefetch_remaining", "res_valid", "run_count"):
            n[key] = s[key]
        for key in ("pend_valid", "pend_quad_ok", "pend_hyp", "pend_quad", "run_hyp", "run_quad"):
            n[key] = list(s[key])
        n["samp_take"] = 0
        n["refine_done"] = 0
        n["cmd_ready"] = int(not accept and not s["ref_pending"] and not s["ref_active"]
                             and not s["res_valid"] and not s["pair_fetching"] and pend_count != 2)
        if accept:
            n["buffer"] = env.buffer
            if cmd[0] == "hyp":
                i = 0 if not s["pend_valid"][0] else 1
                n["pend_valid"][i] = 1
                n["pend_quad_ok"][i] = 0
                n["pend_hyp"][i] = cmd[1]
            else:
                n["ref_pending"] = 1
                n["ref_hyp"], n["ref_listed"], n["ref_list"] = cmd[1], cmd[2], cmd[3]
        if samp_valid and not s["samp_take"]:
            for i in range(2):
                if s["pend_valid"][i] and not s["pend_quad_ok"][i]:
                    n["pend_quad"][i] = samp_quad
                    n["pend_quad_ok"][i] = 1
                    n["samp_take"] = 1
                    break
        if pair_start:
            n["pair_fetching"] = 1
        if list_start:
            if s["prefetch_remaining"] == group:
                if s["prefetch_iteration"] == 2:
                    n["prefetch_active"] = 0
                n["prefetch_iteration"] = (s["prefetch_iteration"] + 1) & 3
                n["prefetch_remaining"] = listed
            else:
                n["prefetch_remaining"] = s["prefetch_remaining"] - group
        if start_refine:
            n["ref_pending"] = 0
            n["ref_active"] = 1
            n["iteration"] = 0
            n["prefetch_active"] = int(listed >= MIN_REFINE_INLIERS)
            n["prefetch_iteration"] = 0
            n["prefetch_remaining"] = listed
            n["block"] = B["gn_init"]
            n["phase"] = "WAIT"

        if phase == "IDLE":
            if pair_ready:
                n["block"], n["pc"], n["ctx"], n["phase"] = B["p3p"], entry(B["p3p"]), 0, "RUN"
        elif phase == "RUN":
            if barrel:
                n["ctx"] = 1 - s["ctx"]
                if s["ctx"]:
                    n["pc"] = s["pc"] + 1
            else:
                n["pc"] = s["pc"] + 1
            if last:
                if successor_drain:
                    n["drain"] = FMA_LATENCY + 2
                    n["phase"] = "DRAIN"
                elif block == B["p3p"] and not pair_ready:
                    n["phase"] = "IDLE"
                elif ready(successor):
                    n["block"], n["pc"], n["ctx"] = successor, entry(successor), 0
                else:
                    n["block"], n["phase"] = successor, "WAIT"
        elif phase == "WAIT":
            if ready(block):
                n["pc"], n["ctx"], n["phase"] = entry(block), 0, "RUN"
        elif phase == "DRAIN":
            if s["drain"] != 0:
                n["drain"] = s["drain"] - 1
            elif block == B["gn_solve"]:
                if stop_set or s["iteration"] == 2:
                    n["block"], n["pc"] = B["gn_finish"], entry(B["gn_finish"])
                else:
                    n["iteration"] = s["iteration"] + 1
                    n["block"], n["pc"] = B["gn_clear"], entry(B["gn_clear"])
                n["ctx"], n["phase"] = 0, "RUN"
            elif not fetch_busy:
                n["res_valid"] = 1
                n["refine_done"] = 1
                n["ref_active"] = 0
                n["phase"] = "RESULT"
        elif phase == "RESULT":
            if res_ready:
                n["res_valid"] = 0
                n["phase"] = "IDLE"

        if (phase == "IDLE" and pair_ready) or (last and block == B["p3p"] and pair_ready):
            n["run_count"] = pend_count
            n["run_hyp"] = list(s["pend_hyp"])
            n["run_quad"] = list(s["pend_quad"])
            n["pend_valid"] = [0, 0]
            n["pair_fetching"] = 0
        if (last and not successor_drain and successor == B["gn_clear"]) or \
                (drained and block == B["gn_solve"] and not (stop_set or s["iteration"] == 2)):
            n["remaining"] = listed
        starting = None
        if phase == "RUN" and last and not successor_drain and ready(successor) \
                and not (block == B["p3p"] and not pair_ready):
            starting = successor
        elif phase == "WAIT" and ready(block):
            starting = block
        if starting == B["gn_accum4"]:
            n["remaining"] = s["remaining"] - 4
        elif starting == B["gn_accum1"]:
            n["remaining"] = s["remaining"] - 1
        if (drained and block == B["gn_solve"] and (stop_set or s["iteration"] == 2)) or \
                (last and successor == B["gn_finish"] and not successor_drain):
            n["prefetch_active"] = 0

        # ---- pipeline registers
        n["ir"] = (self.rom[s["pc"]], s["ctx"], barrel) if phase == "RUN" else None
        n["x"] = new_x
        n["dst"] = [fma_issue] + s["dst"][:-1]
        n["fix"] = new_fix
        n["latch"] = new_latch

        # ---- environment
        if s["hyp_we"]:
            env.hyps[s["hyp_waddr"]] = s["hyp_wdata"]
            env.writes.append((cycle, s["hyp_waddr"], s["hyp_wdata"]))
        if s["done_w"] or s["refine_done"]:
            env.dones.append(cycle)
        if s["res_valid"] and env.result is None:
            env.result = (cycle, self._result())
        new_res_ready = int(bool(s["res_valid"]) and not env.res_ready)
        if accept:
            env.cmd_valid = 0
            env.cmd_index += 1
        elif not cmd_valid and cmd is not None:
            if cmd[0] == "hyp" or env.hyp_done >= sum(1 for c in env.commands if c[0] == "hyp"):
                env.cmd_valid = 1
        env.res_ready = new_res_ready
        if s["done_w"]:
            env.hyp_done += 1
        if s["samp_take"]:
            env.samp_index += 1
            env.samp_valid = 0
            env.samp_wait = SAMPLER_GAP
        elif not env.samp_valid:
            if env.samp_wait > 1:
                env.samp_wait -= 1
            elif env.samp_index < len(env.quads):
                env.samp_valid = 1
        env.b_pipe = [s["b_index"] if s["b_req"] and b_gnt else None] + env.b_pipe[:-1]
        env.hyp_pipe = [env.hyps.get(s["hyp_raddr"], 0) if s["hyp_re"] else None] + env.hyp_pipe[:-1]
        env.list_pipe = [(env.inlier_list[s["list_raddr"]] if s["list_raddr"] < len(env.inlier_list)
                          else 0) if s["list_re"] else None] + env.list_pipe[:-1]

        # ---- commit
        for register, value in writes:
            self.regs[register] = value
        if self._slot_write is not None:
            self.slots[self._slot_write[0]] = self._slot_write[1]
        if self._pose_write is not None:
            self.pose_raw = self._pose_write
        idle = (n["phase"] == "IDLE" and not any(n["pend_valid"]) and not n["ref_pending"]
                and not n["ref_active"] and n["f_state"] == "IDLE" and n["stage"] == 0
                and not n["res_valid"] and not pipe_busy and n["ir"] is None
                and not n["hyp_we"])
        s.update(n)
        s["idle"] = idle

    # --------------------------------------------------------------
    def _record(self, bank, quad):
        regs = self.regs
        out = self.program.p3p_regs
        value = 0
        for index, name in enumerate(P3P_OUTPUTS[:9]):
            value |= (regs[bank + out[name]] & 0xFFFF) << (16 * index)
        for index, name in enumerate(("tx", "ty", "tz")):
            value |= (regs[bank + out[name]] & 0x3FFFF) << (144 + 18 * index)
        value |= (quad & ((1 << 40) - 1)) << 198
        value |= (regs[bank + out["residual"]] & 0xFFFF) << 238
        value |= (regs[bank + out["valid"]] & 1) << 255
        return value

    def _result(self):
        regs = self.regs
        res = self.program.result_regs
        values = {name: regs[res[name]] for name in RESULT_OUTPUTS[:7]}
        values["flags"] = (regs[res["refined"]] & 1) | ((regs[res["refine_stopped"]] & 1) << 4)
        return values


# ------------------------------------------------------------------
# Reference values from the block IR
# ------------------------------------------------------------------
def expected_hypothesis(blocks, records, quad):
    fields = {}
    for slot in range(4):
        index = (quad >> (10 * slot)) & 1023
        raw = records[index]
        fields[slot] = {name: signed(raw >> (16 * k), 16) for k, name in enumerate(FIELD_NAMES)}
    _, outputs = blocks["p3p"].evaluate(fields, {})
    value = 0
    for index, name in enumerate(P3P_OUTPUTS[:9]):
        value |= (outputs[name] & 0xFFFF) << (16 * index)
    for index, name in enumerate(("tx", "ty", "tz")):
        value |= (outputs[name] & 0x3FFFF) << (144 + 18 * index)
    value |= (quad & ((1 << 40) - 1)) << 198
    value |= (outputs["residual"] & 0xFFFF) << 238
    value |= (outputs["valid"] & 1) << 255
    return value


def expected_refine(blocks, hyp_word, records, inlier_list, listed):
    from model.solver import programs
    raws = []
    for entry in inlier_list[:listed]:
        raw = records[entry & 1023]
        raws.append({name: signed(raw >> (16 * k), 16) for k, name in enumerate(FIELD_NAMES)})
    outputs, _ = programs.refine(blocks, unpack_hyp(hyp_word), raws)
    values = {name: outputs[name] for name in RESULT_OUTPUTS[:7]}
    values["flags"] = outputs["refined"] | (outputs["refine_stopped"] << 4)
    return values

import re
from collections import deque
from pathlib import Path

NUM_LANES = 8
NUM_SRCS = 3
TAG_W = 8
NUM_LOGICAL = 32
NUM_MAP_ENTRIES = 65
FLAGS_ENTRY = 64
DSP_CREDITS = 8
RESTORE_BEATS = 8
WINDOW = 8

INTEGER = 0
VECTOR = 1
FLAGS = 2

CTRL_ADDRESS = 0x0000
STATUS_ADDRESS = 0x0004
MAP_BASE = 0x1000
MAP_STRIDE = 512
RETIRE_MAP_TILE = 8
# release 1.1: table 9 of the map window holds the free counts, one word a free list
FREE_TABLE = 9
FREE_WORDS = 3

HOLD = 1 << 0
ERR_CLEAR = 1 << 1
CORE_RESET = 1 << 0
ERR_OPEN = 1 << 4
ERR_RETIRE = 1 << 5
ERR_CREDIT = 1 << 6

# field width of every per-lane or per-source port element
FIELD_WIDTH = {
    "dec_lane_valid": 1,
    "dec_src_valid": 1,
    "dec_src_class": 1,
    "dec_src_index": 5,
    "dec_dst_valid": 1,
    "dec_dst_class": 1,
    "dec_dst_index": 5,
    "dec_flags_read": 1,
    "dec_flags_write": 1,
    "dec_cb_open": 1,
    "dec_cb_cond": 4,
    "dec_cb_len": 2,
    "dec_cb_else": 3,
    "dec_payload": 16,
    "dsp_lane_valid": 1,
    "dsp_src_valid": 1,
    "dsp_src_class": 1,
    "dsp_src_tag": TAG_W,
    "dsp_src_ready": 1,
    "dsp_flags_read": 1,
    "dsp_flags_tag": TAG_W,
    "dsp_flags_ready": 1,
    "dsp_dst_valid": 1,
    "dsp_dst_class": 1,
    "dsp_dst_index": 5,
    "dsp_dst_tag": TAG_W,
    "dsp_dst_old_tag": TAG_W,
    "dsp_dst_old_ready": 1,
    "dsp_flags_write": 1,
    "dsp_flags_new_tag": TAG_W,
    "dsp_pred": 1,
    "dsp_pred_cond": 4,
    "dsp_pred_inv": 1,
    "dsp_payload": 16,
    "wk_valid": 1,
    "wk_class": 1,
    "wk_tag": TAG_W,
    "wk_flags_valid": 1,
    "wk_flags_tag": TAG_W,
    "rt_valid": 1,
    "rt_dst_valid": 1,
    "rt_dst_class": 1,
    "rt_dst_index": 5,
    "rt_dst_tag": TAG_W,
    "rt_dst_old_tag": TAG_W,
    "rt_flags_write": 1,
    "rt_flags_tag": TAG_W,
    "rt_flags_old_tag": TAG_W,
}

SOURCE_PORTS = ("dec_src_valid", "dec_src_class", "dec_src_index",
                "dsp_src_valid", "dsp_src_class", "dsp_src_tag", "dsp_src_ready")
SCALAR_INPUTS = ("dec_valid", "dsp_credit", "fl_valid")
LANE_INPUTS = tuple(name for name in FIELD_WIDTH
                    if not name.startswith("dsp_") and name not in SOURCE_PORTS)
LANE_OUTPUTS = tuple(name for name in FIELD_WIDTH
                     if name.startswith("dsp_") and name not in SOURCE_PORTS)


def elements(port):
    return NUM_LANES * NUM_SRCS if port in SOURCE_PORTS else NUM_LANES


def pack(port, values):
    width = FIELD_WIDTH[port]
    bus = 0
    for position, value in enumerate(values):
        bus |= (value & ((1 << width) - 1)) << (position * width)
    return bus


def unpack(port, bus):
    width = FIELD_WIDTH[port]
    return [(bus >> (position * width)) & ((1 << width) - 1)
            for position in range(elements(port))]


def idle_inputs():
    inputs = {name: 0 for name in SCALAR_INPUTS}
    for name in LANE_INPUTS + SOURCE_PORTS:
        if name.startswith("dec_") or name.startswith("wk_") or name.startswith("rt_"):
            inputs[name] = [0] * elements(name)
    inputs["rst_n"] = 1
    return inputs


def idle_outputs():
    outputs = {"dec_ready": 0, "dsp_valid": 0}
    for name in LANE_OUTPUTS + SOURCE_PORTS:
        if name.startswith("dsp_"):
            outputs[name] = [0] * elements(name)
    return outputs


def read_package(path=None):
    if path is None:
        path = Path(__file__).resolve().parent.parent / "rtl" / "rename_pkg.sv"
    parameters = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;",
                                  Path(path).read_text()):
        parameters[name] = int(value)
    return parameters


def map_address(tile, entry):
    return MAP_BASE + MAP_STRIDE * tile + 4 * entry


def decode_map_address(address):
    offset = address - MAP_BASE
    if offset < 0 or offset % 4:
        return None
    tile = offset // MAP_STRIDE
    entry = (offset % MAP_STRIDE) // 4
    if tile == FREE_TABLE and entry < FREE_WORDS:
        return tile, entry
    if tile > RETIRE_MAP_TILE or entry > FLAGS_ENTRY:
        return None
    return tile, entry


def free_address(register_class):
    return map_address(FREE_TABLE, register_class)


def map_entry_of(register_class, index):
    return FLAGS_ENTRY if register_class == FLAGS else register_class * NUM_LOGICAL + index


class RenameModel:
    def __init__(self, num_int_pregs=192, num_vec_pregs=192, num_flag_pregs=72,
                 reset_cycles=3):
        self.num_pregs = (num_int_pregs, num_vec_pregs, num_flag_pregs)
        self.reset_cycles = reset_cycles
        self.reset()

    @classmethod
    def from_package(cls, path=None, **options):
        parameters = read_package(path)
        return cls(parameters["NUM_INT_PREGS"], parameters["NUM_VEC_PREGS"],
                   parameters["NUM_FLAG_PREGS"], **options)

    # reset

    def reset(self):
        self.ctrl = 0
        self._reset_core()
        self.in_reset = False
        self.release_count = 0
        self.dec_ready = 1

    def apb_reset(self):
        self.ctrl = 0

    def _reset_map(self):
        return [entry % NUM_LOGICAL for entry in range(FLAGS_ENTRY)] + [0]

    def _reset_core(self):
        self.cycle = 0
        self.maps = [self._reset_map() for _ in range(NUM_LANES)]
        self.retire_map = self._reset_map()
        self.ready = [[[1] * count for count in self.num_pregs] for _ in range(NUM_LANES)]
        self.free = [deque(range(NUM_LOGICAL, self.num_pregs[INTEGER])),
                     deque(range(NUM_LOGICAL, self.num_pregs[VECTOR])),
                     deque(range(1, self.num_pregs[FLAGS]))]
        self.inflight = [deque(), deque(), deque()]
        self.credits = DSP_CREDITS
        self.block_left = 0
        self.block_cond = 0
        self.block_else = 0
        self.block_position = 0
        self.copy_beat = None
        self.errors = 0
        self.dec_ready = 0
        self.in_stage = None
        self.rn_stage = None
        self.out_stage = None
        self.wakeup_reg = None
        self.retire_reg = None
        self.flush_reg = 0
        self.credit_reg = 0

    # observation

    def free_count(self, register_class):
        return len(self.free[register_class])

    def free_tags(self, register_class):
        return list(self.free[register_class])

    def map_entry(self, tile, entry):
        if tile == FREE_TABLE:
            return self.free_count(entry)
        if tile == RETIRE_MAP_TILE:
            return self.retire_map[entry]
        return self.maps[tile][entry]

    def ready_bit(self, tile, register_class, tag):
        return self.ready[tile][register_class][tag]

    def status(self):
        return (CORE_RESET if self.in_reset else 0) | self.errors

    def outputs(self):
        outputs = idle_outputs()
        if self.in_reset:
            return outputs
        outputs["dec_ready"] = self.dec_ready
        group = self.out_stage
        if group is None or self.flush_reg:
            return outputs
        outputs["dsp_valid"] = 1
        for lane, record in enumerate(group):
            if record is None:
                continue
            for port in LANE_OUTPUTS:
                outputs[port][lane] = record[port]
            for source in range(NUM_SRCS):
                for port in ("dsp_src_valid", "dsp_src_class", "dsp_src_tag", "dsp_src_ready"):
                    outputs[port][NUM_SRCS * lane + source] = record[port][source]
        return outputs

    # apb registers

    def apb_write(self, address, data):
        if address == CTRL_ADDRESS:
            self.ctrl = data & (HOLD | ERR_CLEAR)
            if self.ctrl & ERR_CLEAR:
                self.errors = 0
            return 0
        return 1

    def apb_read(self, address):
        if address == CTRL_ADDRESS:
            return self.ctrl, 0
        if address == STATUS_ADDRESS:
            return self.status(), 0
        location = decode_map_address(address)
        if location is None or self.in_reset:
            return 0, 1
        return self.map_entry(*location), 0

    # one clock cycle

    def step(self, inputs):
        def field(name):
            value = inputs.get(name)
            if value is None:
                return [0] * elements(name)
            return list(value)

        # reset_cycles counts the cycles with rst_n high in which the core
        # is still held by the synchronizer and the tile reset pipeline
        if not inputs.get("rst_n", 1):
            self._reset_core()
            self.in_reset = True
            self.release_count = self.reset_cycles
            self.cycle += 1
            return idle_outputs()
        if self.in_reset and self.release_count:
            self.release_count -= 1
            self.cycle += 1
            return idle_outputs()
        self.in_reset = False

        outputs = self.outputs()
        stopped = bool(self.errors)
        accepted = bool(self.dec_ready and inputs.get("dec_valid", 0))
        flush = bool(inputs.get("fl_valid", 0))
        credit = bool(inputs.get("dsp_credit", 0))
        counts = [len(self.free[register_class]) for register_class in range(3)]
        wakeups = {name: field(name) for name in
                   ("wk_valid", "wk_class", "wk_tag", "wk_flags_valid", "wk_flags_tag")}

        # retire window check
        retire = {name: field(name) for name in FIELD_WIDTH if name.startswith("rt_")}
        if not any(retire["rt_valid"]):
            retire = None
        elif self.flush_reg or self.copy_beat is not None:
            self.errors |= ERR_RETIRE
            retire = None

        # cycle 1 and cycle 2 of the groups in flight
        renamed = None
        taken = [0, 0, 0]
        if self.in_stage is not None:
            renamed, taken = self._rename(self.in_stage)
        finished = None
        if self.rn_stage is not None:
            finished = self._snoop(self.rn_stage)

        # ready tables, clear after set so that the clear wins
        self._wake(self.wakeup_reg)
        if renamed is not None:
            for tile in range(NUM_LANES):
                table = self.ready[tile]
                for record in renamed:
                    if record is None:
                        continue
                    if record["dsp_dst_valid"]:
                        table[record["dsp_dst_class"]][record["dsp_dst_tag"]] = 0
                    if record["dsp_flags_write"]:
                        table[FLAGS][record["dsp_flags_new_tag"]] = 0

        # map write, youngest lane last
        if renamed is not None:
            for record in renamed:
                if record is None:
                    continue
                if record["dsp_dst_valid"]:
                    entry = map_entry_of(record["dsp_dst_class"], record["dsp_dst_index"])
                    for tile in range(NUM_LANES):
                        self.maps[tile][entry] = record["dsp_dst_tag"]
                if record["dsp_flags_write"]:
                    for tile in range(NUM_LANES):
                        self.maps[tile][FLAGS_ENTRY] = record["dsp_flags_new_tag"]

        # restore beat
        next_beat = None
        if self.copy_beat is not None:
            beat = self.copy_beat
            for tile in range(NUM_LANES):
                for entry in range(WINDOW * beat, WINDOW * beat + WINDOW):
                    self.maps[tile][entry] = self.retire_map[entry]
                if beat == 0:
                    self.maps[tile][FLAGS_ENTRY] = self.retire_map[FLAGS_ENTRY]
            if beat < RESTORE_BEATS - 1:
                next_beat = beat + 1

        # retire
        if self.retire_reg is not None:
            self._retire(self.retire_reg)

        # flush
        returned = 0
        if self.flush_reg:
            for register_class in range(3):
                self.inflight[register_class].extend(self.free[register_class])
                self.free[register_class] = self.inflight[register_class]
                self.inflight[register_class] = deque()
            self.block_left = 0
            self.block_position = 0
            returned = sum(stage is not None for stage in
                           (self.in_stage, self.rn_stage, self.out_stage))
            next_beat = 0

        # credits
        credits = self.credits - accepted + returned
        if self.credit_reg:
            if credits + 1 > DSP_CREDITS:
                self.errors |= ERR_CREDIT
            else:
                credits += 1

        # next dec_ready
        # a copy in its last beat no longer holds dec_ready, which is then
        # high again nine cycles after the flush. Since release 1.4 the error
        # bits hold it low as they stood at the start of this step, so one more
        # group is accepted in the first cycle in which a new bit reads as set.
        running = self.copy_beat is not None and self.copy_beat < RESTORE_BEATS - 1
        ready = not (self.ctrl & HOLD or stopped or flush or self.flush_reg or running)
        for register_class in range(3):
            if counts[register_class] - taken[register_class] - WINDOW * accepted < WINDOW:
                ready = False
        if self.credits - accepted + self.credit_reg < 1:
            ready = False

        # registers
        if self.ctrl & ERR_CLEAR:
            self.errors = 0
        self.dec_ready = int(ready)
        self.credits = credits
        self.copy_beat = next_beat
        self.out_stage = None if self.flush_reg else finished
        self.rn_stage = None if self.flush_reg else renamed
        self.in_stage = self._capture(field) if accepted else None
        self.wakeup_reg = wakeups
        self.retire_reg = retire
        self.flush_reg = int(flush)
        self.credit_reg = int(credit)
        self.cycle += 1
        return outputs

    def _capture(self, field):
        return {name: field(name) for name in LANE_INPUTS + SOURCE_PORTS
                if name.startswith("dec_")}

    def _woken(self, wakeups, register_class, tag):
        if wakeups is None:
            return False
        for port in range(NUM_LANES):
            if register_class == FLAGS:
                if wakeups["wk_flags_valid"][port] and wakeups["wk_flags_tag"][port] == tag:
                    return True
            elif (wakeups["wk_valid"][port] and wakeups["wk_class"][port] == register_class
                  and wakeups["wk_tag"][port] == tag):
                return True
        return False

    def _wake(self, wakeups):
        if wakeups is None:
            return
        for port in range(NUM_LANES):
            for tile in range(NUM_LANES):
                if wakeups["wk_valid"][port]:
                    self.ready[tile][wakeups["wk_class"][port]][wakeups["wk_tag"][port]] = 1
                if wakeups["wk_flags_valid"][port]:
                    self.ready[tile][FLAGS][wakeups["wk_flags_tag"][port]] = 1

    def _allocate(self, register_class):
        tag = self.free[register_class].popleft()
        self.inflight[register_class].append(tag)
        return tag

    def _rename(self, group):
        taken = [0, 0, 0]
        new_tag = [0] * NUM_LANES
        new_flags = [0] * NUM_LANES
        valid = group["dec_lane_valid"]
        writes = [valid[lane] and group["dec_dst_valid"][lane] for lane in range(NUM_LANES)]
        flag_writes = [valid[lane] and group["dec_flags_write"][lane] for lane in range(NUM_LANES)]

        # allocation in lane order
        for lane in range(NUM_LANES):
            if writes[lane]:
                register_class = group["dec_dst_class"][lane]
                new_tag[lane] = self._allocate(register_class)
                taken[register_class] += 1
            if flag_writes[lane]:
                new_flags[lane] = self._allocate(FLAGS)
                taken[FLAGS] += 1

        renamed = [None] * NUM_LANES
        for lane in range(NUM_LANES):
            if not valid[lane]:
                continue

            def lookup(register_class, index):
                for older in range(lane - 1, -1, -1):
                    if register_class == FLAGS:
                        if flag_writes[older]:
                            return new_flags[older], 0, True
                    elif (writes[older] and group["dec_dst_class"][older] == register_class
                          and group["dec_dst_index"][older] == index):
                        return new_tag[older], 0, True
                tag = self.maps[lane][map_entry_of(register_class, index)]
                ready = self.ready[lane][register_class][tag] or self._woken(
                    self.wakeup_reg, register_class, tag)
                return tag, int(ready), False

            record = {"dsp_lane_valid": 1}
            for port in ("dsp_src_valid", "dsp_src_class", "dsp_src_tag", "dsp_src_ready"):
                record[port] = [0] * NUM_SRCS
            for source in range(NUM_SRCS):
                element = NUM_SRCS * lane + source
                register_class = group["dec_src_class"][element]
                tag, ready, bypass = lookup(register_class, group["dec_src_index"][element])
                record["dsp_src_valid"][source] = group["dec_src_valid"][element]
                record["dsp_src_class"][source] = register_class
                record["dsp_src_tag"][source] = tag
                record["dsp_src_ready"][source] = ready
            record["dsp_flags_tag"], record["dsp_flags_ready"], _ = lookup(FLAGS, 0)
            old_class = group["dec_dst_class"][lane]
            old_index = group["dec_dst_index"][lane]
            record["dsp_dst_old_tag"], record["dsp_dst_old_ready"], _ = lookup(old_class, old_index)
            record["dsp_dst_valid"] = group["dec_dst_valid"][lane]
            record["dsp_dst_class"] = old_class
            record["dsp_dst_index"] = old_index
            record["dsp_dst_tag"] = new_tag[lane]
            record["dsp_flags_write"] = group["dec_flags_write"][lane]
            record["dsp_flags_new_tag"] = new_flags[lane]
            record["dsp_payload"] = group["dec_payload"][lane]

            # conditional block
            predicated, condition, inverse = self._block_step(group, lane)
            record["dsp_pred"] = predicated
            record["dsp_pred_cond"] = condition
            record["dsp_pred_inv"] = inverse
            record["dsp_flags_read"] = int(bool(group["dec_flags_read"][lane] or predicated))
            renamed[lane] = record
        return renamed, taken

    def _block_step(self, group, lane):
        if group["dec_cb_open"][lane]:
            if self.block_left:
                self.errors |= ERR_OPEN
            self.block_cond = group["dec_cb_cond"][lane]
            self.block_else = group["dec_cb_else"][lane]
            self.block_left = group["dec_cb_len"][lane]
            self.block_position = 0
            return 1, self.block_cond, 0
        if not self.block_left:
            return 0, 0, 0
        self.block_position += 1
        self.block_left -= 1
        inverse = (self.block_else >> (self.block_position - 1)) & 1
        return 1, self.block_cond, inverse

    def _snoop(self, renamed):
        finished = []
        for record in renamed:
            if record is None:
                finished.append(None)
                continue
            record = dict(record)
            record["dsp_src_ready"] = list(record["dsp_src_ready"])
            for source in range(NUM_SRCS):
                if self._woken(self.wakeup_reg, record["dsp_src_class"][source],
                               record["dsp_src_tag"][source]):
                    record["dsp_src_ready"][source] = 1
            if self._woken(self.wakeup_reg, FLAGS, record["dsp_flags_tag"]):
                record["dsp_flags_ready"] = 1
            if self._woken(self.wakeup_reg, record["dsp_dst_class"], record["dsp_dst_old_tag"]):
                record["dsp_dst_old_ready"] = 1
            finished.append(record)
        return finished

    def _retire(self, retire):
        for lane in range(NUM_LANES):
            if not retire["rt_valid"][lane]:
                continue
            if retire["rt_dst_valid"][lane]:
                register_class = retire["rt_dst_class"][lane]
                self.retire_map[map_entry_of(register_class, retire["rt_dst_index"][lane])] = \
                    retire["rt_dst_tag"][lane]
                if self.inflight[register_class]:
                    self.inflight[register_class].popleft()
                self.free[register_class].append(retire["rt_dst_old_tag"][lane])
            if retire["rt_flags_write"][lane]:
                self.retire_map[FLAGS_ENTRY] = retire["rt_flags_tag"][lane]
                if self.inflight[FLAGS]:
                    self.inflight[FLAGS].popleft()
                self.free[FLAGS].append(retire["rt_flags_old_tag"][lane])

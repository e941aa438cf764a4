import unittest

import rename_model as model
from rename_model import INTEGER, VECTOR, FLAGS, NUM_LANES, NUM_SRCS


def group(*lanes):
    inputs = model.idle_inputs()
    inputs["dec_valid"] = 1
    for lane, op in enumerate(lanes):
        if op is None:
            continue
        inputs["dec_lane_valid"][lane] = 1
        if "dst" in op:
            inputs["dec_dst_valid"][lane] = 1
            inputs["dec_dst_class"][lane], inputs["dec_dst_index"][lane] = op["dst"]
        for source, (register_class, index) in enumerate(op.get("src", ())):
            inputs["dec_src_valid"][NUM_SRCS * lane + source] = 1
            inputs["dec_src_class"][NUM_SRCS * lane + source] = register_class
            inputs["dec_src_index"][NUM_SRCS * lane + source] = index
        inputs["dec_flags_read"][lane] = op.get("flags_read", 0)
        inputs["dec_flags_write"][lane] = op.get("flags_write", 0)
        if "open" in op:
            inputs["dec_cb_open"][lane] = 1
            inputs["dec_cb_cond"][lane], inputs["dec_cb_len"][lane], inputs["dec_cb_else"][lane] = op["open"]
        inputs["dec_payload"][lane] = op.get("payload", 0)
    return inputs


def wakeup(register_class, tag):
    inputs = model.idle_inputs()
    if register_class == FLAGS:
        inputs["wk_flags_valid"][0] = 1
        inputs["wk_flags_tag"][0] = tag
    else:
        inputs["wk_valid"][0] = 1
        inputs["wk_class"][0] = register_class
        inputs["wk_tag"][0] = tag
    return inputs


def source(outputs, lane, number):
    element = NUM_SRCS * lane + number
    return outputs["dsp_src_tag"][element], outputs["dsp_src_ready"][element]


class RenameModelTest(unittest.TestCase):
    def setUp(self):
        self.unit = model.RenameModel()

    def run_cycles(self, schedule, cycles):
        trace = []
        for cycle in range(cycles):
            inputs = schedule.get(cycle, model.idle_inputs())
            trace.append(self.unit.step(inputs))
        return trace

    def test_reset_state(self):
        unit = self.unit
        self.assertEqual([unit.free_count(c) for c in (INTEGER, VECTOR, FLAGS)], [160, 160, 71])
        self.assertEqual(unit.free_tags(INTEGER)[:2], [32, 33])
        self.assertEqual(unit.free_tags(FLAGS)[0], 1)
        for tile in range(NUM_LANES + 1):
            self.assertEqual(unit.map_entry(tile, 5), 5)
            self.assertEqual(unit.map_entry(tile, 32 + 5), 5)
            self.assertEqual(unit.map_entry(tile, model.FLAGS_ENTRY), 0)
        self.assertTrue(all(all(table) for table in unit.ready[7]))
        outputs = unit.outputs()
        self.assertEqual(outputs["dec_ready"], 1)
        self.assertEqual(outputs["dsp_valid"], 0)
        self.assertEqual(unit.apb_read(model.STATUS_ADDRESS), (0, 0))

    def test_group_with_bypass(self):
        ops = [
            {"dst": (INTEGER, 1), "flags_write": 1},
            {"dst": (INTEGER, 2), "src": [(INTEGER, 1), (INTEGER, 3)], "flags_read": 1},
            {"dst": (INTEGER, 1)},
            {"dst": (INTEGER, 1), "src": [(VECTOR, 1)]},
        ]
        trace = self.run_cycles({0: group(*ops)}, 4)
        self.assertEqual([out["dsp_valid"] for out in trace], [0, 0, 0, 1])
        out = trace[3]
        self.assertEqual(out["dsp_dst_tag"][:4], [32, 33, 34, 35])
        self.assertEqual(out["dsp_flags_new_tag"][:2], [1, 0])
        self.assertEqual(source(out, 1, 0), (32, 0))
        self.assertEqual(source(out, 1, 1), (3, 1))
        self.assertEqual((out["dsp_flags_tag"][1], out["dsp_flags_ready"][1]), (1, 0))
        self.assertEqual((out["dsp_flags_tag"][0], out["dsp_flags_ready"][0]), (0, 1))
        self.assertEqual(out["dsp_dst_old_tag"][:4], [1, 2, 32, 34])
        self.assertEqual(out["dsp_dst_old_ready"][:4], [1, 1, 0, 0])
        self.assertEqual(source(out, 3, 0), (1, 1))
        self.assertEqual(out["dsp_lane_valid"], [1, 1, 1, 1, 0, 0, 0, 0])
        self.assertEqual(out["dsp_src_tag"][12:], [0] * 12)
        self.assertEqual(self.unit.map_entry(5, 1), 35)

    def test_cross_group_dependency(self):
        first = group({"dst": (VECTOR, 4)})
        second = group({"dst": (INTEGER, 0), "src": [(VECTOR, 4)]})
        trace = self.run_cycles({0: first, 1: second}, 5)
        self.assertEqual(source(trace[4], 0, 0), (32, 0))
        self.assertEqual(trace[4]["dsp_dst_tag"][0], 32)
        self.assertEqual(trace[4]["dsp_dst_old_tag"][0], 0)

    def wakeup_window(self, wakeup_cycle):
        unit = self.unit
        producer = group({"dst": (INTEGER, 7)})
        consumer = group({"src": [(INTEGER, 7)]})
        schedule = {0: producer, 5: consumer}
        if wakeup_cycle in schedule:
            schedule[wakeup_cycle] = dict(schedule[wakeup_cycle])
            schedule[wakeup_cycle].update({k: v for k, v in wakeup(INTEGER, 32).items()
                                           if k.startswith("wk_")})
        else:
            schedule[wakeup_cycle] = wakeup(INTEGER, 32)
        trace = self.run_cycles(schedule, 9)
        self.assertEqual(trace[8]["dsp_valid"], 1)
        return source(trace[8], 0, 0)

    def test_wakeup_window(self):
        # consumer accepted in 5, presented in 8: wakeups up to cycle 6 count
        self.assertEqual(self.wakeup_window(6), (32, 1))
        self.setUp()
        self.assertEqual(self.wakeup_window(7), (32, 0))
        self.setUp()
        self.assertEqual(self.wakeup_window(5), (32, 1))
        self.setUp()
        self.assertEqual(self.wakeup_window(3), (32, 1))

    def test_bypassed_operand_wakeup(self):
        ops = [{"dst": (INTEGER, 1)}, {"src": [(INTEGER, 1)]}]
        schedule = {0: group(*ops), 1: wakeup(INTEGER, 32)}
        trace = self.run_cycles(schedule, 4)
        self.assertEqual(source(trace[3], 1, 0), (32, 1))
        self.setUp()
        trace = self.run_cycles({0: group(*ops), 2: wakeup(INTEGER, 32)}, 4)
        self.assertEqual(source(trace[3], 1, 0), (32, 0))

    def test_clear_wins_over_wakeup(self):
        # tag 32 is woken in the cycle its allocating group is accepted, so the
        # set and the clear meet at the end of cycle 1
        producer = group({"dst": (INTEGER, 1)})
        producer.update({k: v for k, v in wakeup(INTEGER, 32).items() if k.startswith("wk_")})
        consumer = group({"src": [(INTEGER, 1)]})
        trace = self.run_cycles({0: producer, 3: consumer}, 7)
        self.assertEqual(self.unit.ready_bit(4, INTEGER, 32), 0)
        self.assertEqual(source(trace[6], 0, 0), (32, 0))

    def test_flush_restore_and_copy(self):
        unit = self.unit
        first = group({"dst": (INTEGER, 3)}, {"dst": (INTEGER, 4)})
        second = group({"dst": (INTEGER, 3)}, {"dst": (VECTOR, 9)})
        trace = [unit.step({0: first, 1: second}.get(cycle, model.idle_inputs()))
                 for cycle in range(4)]
        self.assertEqual(trace[3]["dsp_dst_tag"][:2], [32, 33])

        # retire lane 0 of the first group, flush, and offer a group that is discarded
        f = 4
        flush = group({"dst": (INTEGER, 5)})
        flush["fl_valid"] = 1
        flush["rt_valid"][0] = 1
        flush["rt_dst_valid"][0] = 1
        flush["rt_dst_index"][0] = 3
        flush["rt_dst_tag"][0] = 32
        flush["rt_dst_old_tag"][0] = 3
        outputs = {f: unit.step(flush)}
        for cycle in range(f + 1, f + 12):
            inputs = model.idle_inputs()
            if cycle == f + 5:
                inputs["rt_valid"][0] = 1
                inputs["rt_dst_valid"][0] = 1
                inputs["rt_dst_index"][0] = 20
                inputs["rt_dst_tag"][0] = 40
                inputs["rt_dst_old_tag"][0] = 20
            if cycle == f + 10:
                inputs.update(group({"dst": (INTEGER, 8)}, {"dst": (VECTOR, 1)}))
            outputs[cycle] = unit.step(inputs)

            # the retire in the copy sets ERR_RETIRE, cleared so that renaming goes on after the copy
            if cycle == f + 5:
                self.assertTrue(unit.status() & model.ERR_RETIRE)
                unit.apb_write(model.CTRL_ADDRESS, model.ERR_CLEAR)
                unit.apb_write(model.CTRL_ADDRESS, 0)

            # beat b is written at the end of cycle f + 2 + b
            if cycle == f + 2:
                self.assertEqual(unit.map_entry(2, 3), 32)
                self.assertEqual(unit.map_entry(2, 4), 4)
                self.assertEqual(unit.map_entry(2, 5), 5)
                self.assertEqual(unit.map_entry(2, 32 + 9), 32)
            if cycle == f + 6:
                self.assertEqual(unit.map_entry(2, 32 + 9), 32)
            if cycle == f + 7:
                self.assertEqual(unit.map_entry(2, 32 + 9), 9)

        ready = [outputs[cycle]["dec_ready"] for cycle in range(f, f + 12)]
        self.assertEqual(ready, [1] + [0] * 9 + [1, 1])
        valid = [outputs[cycle]["dsp_valid"] for cycle in range(f, f + 5)]
        self.assertEqual(valid, [1, 0, 0, 0, 0])
        self.assertEqual(unit.status(), 0)
        self.assertEqual(unit.map_entry(model.RETIRE_MAP_TILE, 20), 20)
        self.assertEqual(unit.map_entry(model.RETIRE_MAP_TILE, 3), 32)
        self.assertEqual(unit.map_entry(0, 3), 32)
        self.assertEqual(unit.credits, model.DSP_CREDITS - 3)

        # unretired tags come back first, in the order they were taken
        trace = [unit.step(model.idle_inputs()) for _ in range(3)]
        self.assertEqual(trace[1]["dsp_dst_tag"][:2], [33, 32])
        self.assertEqual(trace[1]["dsp_dst_old_tag"][:2], [8, 1])
        self.assertEqual(unit.free_tags(INTEGER)[:3], [34, 35, 36])
        self.assertEqual(unit.free_tags(INTEGER)[-1], 3)

    def test_credits(self):
        unit = self.unit
        busy = group({"dst": (INTEGER, 1)})
        ready = [unit.step(busy)["dec_ready"] for _ in range(12)]
        self.assertEqual(ready, [1] * 8 + [0] * 4)
        self.assertEqual(unit.credits, 0)

        credit = model.idle_inputs()
        credit["dsp_credit"] = 1
        ready = [unit.step(credit if cycle == 0 else model.idle_inputs())["dec_ready"]
                 for cycle in range(4)]
        self.assertEqual(ready, [0, 0, 1, 1])
        self.assertEqual(unit.credits, 1)

    def test_credit_in_excess(self):
        unit = self.unit
        credit = model.idle_inputs()
        credit["dsp_credit"] = 1
        unit.step(credit)
        self.assertEqual(unit.status() & model.ERR_CREDIT, 0)
        unit.step(model.idle_inputs())
        self.assertEqual(unit.credits, model.DSP_CREDITS)
        self.assertTrue(unit.status() & model.ERR_CREDIT)
        self.assertEqual(unit.apb_read(model.STATUS_ADDRESS), (model.ERR_CREDIT, 0))
        unit.apb_write(model.CTRL_ADDRESS, model.ERR_CLEAR)
        self.assertEqual(unit.status(), 0)

    def ready_trace(self, schedule, cycles):
        trace = self.run_cycles(schedule, cycles)
        return [out["dec_ready"] for out in trace]

    def test_stop_on_nested_opener(self):
        # accepted in cycle 0, two more groups renamed, dec_ready low from cycle 3
        nested = group({"open": (5, 3, 0)}, {"open": (9, 1, 0)})
        schedule = {cycle: group({}) for cycle in range(1, 8)}
        schedule[0] = nested
        self.assertEqual(self.ready_trace(schedule, 8), [1, 1, 1, 0, 0, 0, 0, 0])
        self.assertEqual(self.unit.credits, model.DSP_CREDITS - 3)
        self.assertEqual(self.unit.status(), model.ERR_OPEN)

    def test_stop_on_retire_in_copy(self):
        # retire in the last copy beat: dec_ready high in f + 10 only
        f = 0
        schedule = {cycle: group({}) for cycle in range(f + 1, f + 14)}
        schedule[f] = model.idle_inputs()
        schedule[f]["fl_valid"] = 1
        schedule[f + 9]["rt_valid"][0] = 1
        ready = self.ready_trace(schedule, f + 14)
        self.assertEqual(ready, [1] + [0] * 9 + [1] + [0] * 3)
        self.assertEqual(self.unit.credits, model.DSP_CREDITS - 1)
        self.assertEqual(self.unit.status(), model.ERR_RETIRE)

    def test_stop_on_excess_credit(self):
        # from a full count, credit in cycle 0: dec_ready low from cycle 3
        credit = model.idle_inputs()
        credit["dsp_credit"] = 1
        schedule = {0: credit, 2: group({}), 3: group({}), 4: group({})}
        self.assertEqual(self.ready_trace(schedule, 5), [1, 1, 1, 0, 0])
        self.assertEqual(self.unit.credits, model.DSP_CREDITS - 1)
        self.assertEqual(self.unit.status(), model.ERR_CREDIT)

        # a group accepted in the cycle after the credit takes it up, so no bit is set
        self.setUp()
        schedule = {0: credit, 1: group({}), 2: group({}), 3: group({})}
        self.assertEqual(self.ready_trace(schedule, 4), [1, 1, 1, 1])
        self.assertEqual(self.unit.status(), 0)

    def test_excess_credit_in_traffic(self):
        # the groups outstanding take the extra credit up, which only overflows with the last return
        unit = self.unit
        self.ready_trace({cycle: group({}) for cycle in range(5)}, 5)
        credit = model.idle_inputs()
        credit["dsp_credit"] = 1
        ready = self.ready_trace({0: credit, 1: group({}), 2: group({})}, 3)
        self.assertEqual(ready, [1, 1, 1])
        self.assertEqual(unit.credits, 2)
        for returned in range(7):
            unit.step(credit)
            self.assertEqual(unit.status(), 0)
        unit.step(model.idle_inputs())
        self.assertEqual(unit.status(), model.ERR_CREDIT)
        self.assertEqual(self.ready_trace({0: group({})}, 2), [1, 0])

    def stopped_unit(self):
        credit = model.idle_inputs()
        credit["dsp_credit"] = 1
        self.assertEqual(self.ready_trace({0: credit}, 4)[3], 0)
        return self.unit

    def test_resume_after_clear(self):
        unit = self.stopped_unit()
        unit.apb_write(model.CTRL_ADDRESS, model.ERR_CLEAR)
        self.assertEqual(unit.status(), 0)
        self.assertEqual(self.ready_trace({0: group({}), 1: group({})}, 2), [0, 1])
        unit.apb_write(model.CTRL_ADDRESS, 0)
        self.assertEqual(unit.credits, model.DSP_CREDITS - 1)

    def test_fault_with_clear_held(self):
        unit = self.unit
        unit.apb_write(model.CTRL_ADDRESS, model.ERR_CLEAR)
        credit = model.idle_inputs()
        credit["dsp_credit"] = 1
        schedule = {cycle: group({}) for cycle in range(3, 8)}
        schedule[0] = credit
        schedule[3] = group({"open": (5, 3, 0)}, {"open": (9, 1, 0)})
        self.assertEqual(self.ready_trace(schedule, 8), [1] * 8)
        self.assertEqual(unit.status(), 0)
        unit.apb_write(model.CTRL_ADDRESS, 0)
        self.assertEqual(self.ready_trace({}, 2), [1, 1])

    def test_fault_under_hold(self):
        unit = self.unit
        unit.apb_write(model.CTRL_ADDRESS, model.HOLD)
        credit = model.idle_inputs()
        credit["dsp_credit"] = 1
        self.assertEqual(self.ready_trace({0: credit}, 4), [1, 0, 0, 0])
        unit.apb_write(model.CTRL_ADDRESS, 0)
        self.assertEqual(self.ready_trace({}, 3), [0, 0, 0])
        unit.apb_write(model.CTRL_ADDRESS, model.HOLD | model.ERR_CLEAR)
        self.assertEqual(self.ready_trace({}, 3), [0, 0, 0])
        unit.apb_write(model.CTRL_ADDRESS, 0)
        self.assertEqual(self.ready_trace({}, 2), [0, 1])

    def test_resets_during_stop(self):
        unit = self.stopped_unit()
        unit.apb_reset()
        self.assertEqual(unit.apb_read(model.CTRL_ADDRESS), (0, 0))
        self.assertEqual(unit.status(), model.ERR_CREDIT)
        self.assertEqual(self.ready_trace({}, 3), [0, 0, 0])
        low = model.idle_inputs()
        low["rst_n"] = 0
        unit.step(low)
        self.assertEqual(unit.status(), model.CORE_RESET)
        ready = [unit.step(group({}))["dec_ready"] for _ in range(6)]
        self.assertEqual(ready, [0, 0, 0, 0, 1, 1])
        self.assertEqual(unit.status(), 0)

    def test_opener_inside_block(self):
        ops = [
            {"open": (5, 3, 0b110)},
            {},
            {"open": (9, 1, 0b001)},
            {},
            {},
            None,
            {"open": (2, 2, 0b011)},
            {},
        ]
        tail = group({}, {}, {"flags_read": 0})
        trace = self.run_cycles({0: group(*ops), 1: tail}, 5)
        first, second = trace[3], trace[4]
        self.assertEqual(first["dsp_pred"], [1, 1, 1, 1, 0, 0, 1, 1])
        self.assertEqual(first["dsp_pred_cond"], [5, 5, 9, 9, 0, 0, 2, 2])
        self.assertEqual(first["dsp_pred_inv"], [0, 0, 0, 1, 0, 0, 0, 1])
        self.assertEqual(first["dsp_flags_read"], [1, 1, 1, 1, 0, 0, 1, 1])
        self.assertEqual(second["dsp_pred"][:3], [1, 0, 0])
        self.assertEqual(second["dsp_pred_inv"][:3], [1, 0, 0])
        self.assertEqual(second["dsp_pred_cond"][:3], [2, 0, 0])
        self.assertTrue(self.unit.status() & model.ERR_OPEN)

    def test_free_register(self):
        unit = self.unit
        # table 9 of the map window: the free counts, 160, 160 and 71 after reset
        self.assertEqual([unit.apb_read(model.free_address(c)) for c in (INTEGER, VECTOR, FLAGS)],
                         [(160, 0), (160, 0), (71, 0)])
        self.assertEqual(model.free_address(VECTOR), 0x2204)
        # a group takes two integer tags and a flags tag, so the counts fall by as many a cycle later
        unit.step(group({"dst": (INTEGER, 1), "flags_write": 1}, {"dst": (INTEGER, 2)}))
        unit.step(model.idle_inputs())
        self.assertEqual([unit.apb_read(model.free_address(c))[0] for c in (INTEGER, VECTOR, FLAGS)],
                         [158, 160, 70])
        # words 3 and up of table 9, and tables 10 and up, answer with an error
        self.assertEqual(unit.apb_read(model.map_address(model.FREE_TABLE, 3))[1], 1)
        self.assertEqual(unit.apb_read(model.map_address(model.FREE_TABLE + 1, 0))[1], 1)

    def test_core_reset(self):
        unit = model.RenameModel(reset_cycles=2)
        unit.apb_write(model.CTRL_ADDRESS, model.HOLD)
        unit.step(group({"dst": (INTEGER, 1)}))
        low = model.idle_inputs()
        low["rst_n"] = 0
        self.assertEqual(unit.step(low)["dec_ready"], 0)
        self.assertEqual(unit.apb_read(model.map_address(0, 1)), (0, 1))
        self.assertEqual(unit.apb_read(model.CTRL_ADDRESS), (model.HOLD, 0))
        unit.apb_write(model.CTRL_ADDRESS, 0)
        ready = [unit.step(model.idle_inputs())["dec_ready"] for _ in range(5)]
        self.assertEqual(ready, [0, 0, 0, 1, 1])
        self.assertEqual(unit.free_count(INTEGER), 160)
        self.assertEqual(unit.apb_read(model.map_address(8, 64)), (0, 0))
        self.assertEqual(unit.apb_read(model.map_address(8, 65))[1], 1)
        self.assertEqual(unit.apb_read(model.map_address(2, 64)), (0, 0))
        self.assertNotEqual(model.map_address(2, 64), model.map_address(3, 0))


if __name__ == "__main__":
    unittest.main()

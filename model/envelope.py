import argparse
from collections import deque

import rename_model as model
from rename_model import INTEGER, VECTOR, FLAGS, NUM_LANES, NUM_SRCS


def lane_writers(classes, flag_lanes):
    def group(number):
        fields = model.idle_inputs()
        fields["dec_valid"] = 1
        fields["dec_lane_valid"] = [1] * NUM_LANES
        for lane in range(NUM_LANES):
            register_class = classes[lane]
            fields["dec_dst_valid"][lane] = 1
            fields["dec_dst_class"][lane] = register_class
            fields["dec_dst_index"][lane] = (number * NUM_LANES + lane) % model.NUM_LOGICAL
            fields["dec_flags_write"][lane] = int(lane in flag_lanes(number))
            for source in range(NUM_SRCS):
                element = NUM_SRCS * lane + source
                fields["dec_src_valid"][element] = 1
                fields["dec_src_class"][element] = register_class
                fields["dec_src_index"][element] = (lane + 5 * source + number) % model.NUM_LOGICAL
        return fields
    return group


WORKLOADS = (
    ("integer only", lane_writers([INTEGER] * 8, lambda number: ())),
    ("vector only", lane_writers([VECTOR] * 8, lambda number: ())),
    ("mixed 4+4", lane_writers([INTEGER, VECTOR] * 4, lambda number: ())),
    ("flags 3 in 8", lane_writers([INTEGER] * 8, lambda number: (1, 4, 6))),
    ("flags 8 in 8", lane_writers([INTEGER] * 8, lambda number: range(8))),
    # same average as three in eight, but bunched into whole groups
    ("flags 3 in 8, bunched", lane_writers(
        [INTEGER] * 8, lambda number: range(8) if number % 8 < 3 else ())),
)


def retire_of(presented):
    fields = {name: [0] * NUM_LANES for name in model.FIELD_WIDTH if name.startswith("rt_")}
    for lane in range(NUM_LANES):
        if not presented["dsp_lane_valid"][lane]:
            continue
        fields["rt_valid"][lane] = 1
        fields["rt_dst_valid"][lane] = presented["dsp_dst_valid"][lane]
        fields["rt_dst_class"][lane] = presented["dsp_dst_class"][lane]
        fields["rt_dst_index"][lane] = presented["dsp_dst_index"][lane]
        fields["rt_dst_tag"][lane] = presented["dsp_dst_tag"][lane]
        fields["rt_dst_old_tag"][lane] = presented["dsp_dst_old_tag"][lane]
        fields["rt_flags_write"][lane] = presented["dsp_flags_write"][lane]
        fields["rt_flags_tag"][lane] = presented["dsp_flags_new_tag"][lane]
        fields["rt_flags_old_tag"][lane] = presented["dsp_flags_tag"][lane]
    return fields


def run(workload, retire_delay, cycles, settle, credit_delay=0, parameters=None):
    parameters = parameters or model.read_package()
    unit = model.RenameModel(parameters["NUM_INT_PREGS"], parameters["NUM_VEC_PREGS"],
                             parameters["NUM_FLAG_PREGS"])
    lowest = [unit.free_count(register_class) for register_class in range(3)]
    retires = {}
    credits = deque([0] * credit_delay)
    number = 0
    accepted = 0

    for cycle in range(cycles):
        presented = unit.outputs()
        for register_class in range(3):
            lowest[register_class] = min(lowest[register_class], unit.free_count(register_class))

        # back end
        if presented["dsp_valid"]:
            retires[cycle + retire_delay] = retire_of(presented)
        credits.append(presented["dsp_valid"])
        inputs = workload(number)
        inputs["dsp_credit"] = credits.popleft()
        inputs.update(retires.pop(cycle, {}))

        if presented["dec_ready"]:
            number += 1
            if cycle >= settle:
                accepted += 1
        unit.step(inputs)

    rate = NUM_LANES * accepted / (cycles - settle)
    return lowest, rate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=1200)
    parser.add_argument("--settle", type=int, default=400)
    parser.add_argument("--credit-delay", type=int, default=0)
    parser.add_argument("--delays", type=int, nargs="+", default=[12, 13, 14, 15, 16])
    parser.add_argument("--int-pregs", type=int)
    options = parser.parse_args()

    parameters = model.read_package()
    if options.int_pregs:
        parameters["NUM_INT_PREGS"] = options.int_pregs
    print("NUM_INT_PREGS %d, NUM_VEC_PREGS %d, NUM_FLAG_PREGS %d, credits back %d cycles "
          "after presentation" % (parameters["NUM_INT_PREGS"], parameters["NUM_VEC_PREGS"],
                                  parameters["NUM_FLAG_PREGS"], options.credit_delay))
    print("%-22s %3s %8s %8s %8s %10s %5s" % ("workload", "R", "min int", "min vec",
                                             "min flag", "ops/cycle", "full"))
    verdict = {}
    for name, workload in WORKLOADS:
        for delay in options.delays:
            lowest, rate = run(workload, delay, options.cycles, options.settle,
                               options.credit_delay, parameters)
            full = rate == NUM_LANES
            verdict.setdefault(name, []).append((delay, full))
            print("%-22s %3d %8d %8d %8d %10.3f %5s" % (name, delay, *lowest, rate,
                                                       "yes" if full else "no"))
    print()
    for name, results in verdict.items():
        held = [delay for delay, full in results if full]
        print("%-22s full rate up to R = %s" % (name, max(held) if held else "none tried"))


if __name__ == "__main__":
    main()

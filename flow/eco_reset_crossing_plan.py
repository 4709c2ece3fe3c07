#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_count_stop_plan import Netlist, NetlistError, PlanError, distance  # noqa: E402

# each synchronizer stage of the APB crossing: its flop, the register whose
# state it samples and the reset register of its own domain
CORE_RESET = "u_core_reset.stage[3]$_DFF_P_"
APB_RESET = "u_apb_reset.stage[2]$_DFF_P_"
STAGES = [
    ("u_apb_slave.u_core_reset_sync.first_stage$_DFF_P_", CORE_RESET, APB_RESET),
    ("u_apb_slave.u_core_reset_sync.q$_DFF_P_", "u_apb_slave.u_core_reset_sync.first_stage$_DFF_P_", APB_RESET),
    ("u_apb_slave.u_acknowledge_sync.first_stage$_DFF_P_", "u_regs.acknowledge$_DFF_P_", APB_RESET),
    ("u_apb_slave.u_acknowledge_sync.q$_DFF_P_", "u_apb_slave.u_acknowledge_sync.first_stage$_DFF_P_", APB_RESET),
    ("u_regs.u_request_sync.first_stage$_DFF_P_", "u_apb_slave.request$_DFFE_PP_", CORE_RESET),
    ("u_regs.u_request_sync.q$_DFF_P_", "u_regs.u_request_sync.first_stage$_DFF_P_", CORE_RESET),
]
SYNC_FLOP = re.compile(r"_sync\.(first_stage|q)\$")


def polarity(copies, net):
    for copy, inverted in copies:
        if copy == net:
            return inverted
    return None


# value of a cell's output for the given input values, from its Liberty
# function
def output_value(design, cell, pin, values):
    master = design.master(cell)
    function = design.functions[master][pin]
    text = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return eval(text, {}, dict(values)) & 1


def tie_nets(design, value):
    master_prefix, pin = ("TIELO", "L") if value == 0 else ("TIEHI", "H")
    found = []
    for name, (master, pins) in design.insts.items():
        if master.startswith(master_prefix) and not name.startswith("spare_") and pin in pins:
            found.append((name, pins[pin]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    report = []
    try:
        design = Netlist(args.netlist, args.lef, args.liberty, args.def_path)
        flops = sorted(name for name in design.insts if SYNC_FLOP.search(name))
        if flops != sorted(stage for stage, _, _ in STAGES):
            raise PlanError(f"the synchronizer flops are {flops}")

        for flop, source, reset in STAGES:
            # the stage's D is its source's state AND NOT its own reset,
            # through one gate whose inputs are copies of the two registers
            data_copies = design.copies(design.pin_net(design.instance(source), "QN"))
            reset_copies = design.copies(design.pin_net(design.instance(reset), "QN"))
            d_net = design.pin_net(flop, "D")
            if d_net not in design.driver:
                raise PlanError(f"{flop}/D has no driving cell")
            gate, gate_pin = design.driver[d_net]
            if not design.combinational(gate):
                raise PlanError(f"{gate} before {flop}/D is no logic gate")
            inputs = {pin: net for pin, net in design.insts[gate][1].items() if pin != gate_pin}
            roles = {}
            for pin, net in inputs.items():
                data_polarity = polarity(data_copies, net)
                reset_polarity = polarity(reset_copies, net)
                if (data_polarity is None) == (reset_polarity is None):
                    raise PlanError(f"{gate}/{pin} ({net}) is not a copy of exactly one of {source} and {reset}")
                roles[pin] = ("data", data_polarity) if data_polarity is not None else ("reset", reset_polarity)
            if sorted(role for role, _ in roles.values()) != ["data", "reset"]:
                raise PlanError(f"{gate} before {flop}/D does not take one data and one reset input")

            # QN holds the inverse of a register's state, so a copy that is
            # not inverted against QN carries the inverse too
            def state(pin, data, reset_value):
                role, inverted = roles[pin]
                value = data if role == "data" else reset_value
                return value if inverted else 1 - value

            for data in (0, 1):
                for reset_value in (0, 1):
                    values = {pin: state(pin, data, reset_value) for pin in inputs}
                    if output_value(design, gate, gate_pin, values) != (data & (1 - reset_value)):
                        raise PlanError(f"{gate} before {flop}/D is not data AND NOT reset")

            # the mend: D takes the source's state. A copy of the right
            # polarity serves directly; without one, the gate's reset input
            # goes to the tie that makes the gate pass the data.
            place = design.place(flop)
            direct = [net for net, inverted in data_copies if inverted]
            if direct:
                net = min(direct, key=lambda candidate: distance(design.net_place(candidate), place))
                lines.append(f"eco_plan_move {{{flop}}} D {d_net} {{{net}}}")
                report.append(f"{flop}: D from {d_net} ({gate}) to {net}, a copy of {source}")
                continue
            reset_pin = next(pin for pin, (role, _) in roles.items() if role == "reset")
            data_pin = next(pin for pin, (role, _) in roles.items() if role == "data")
            for tie_value in (0, 1):
                passes = True
                for data in (0, 1):
                    values = {data_pin: state(data_pin, data, 0), reset_pin: tie_value}
                    passes &= output_value(design, gate, gate_pin, values) == data
                if passes:
                    break
            else:
                raise PlanError(f"no tie makes {gate} pass the data of {flop}")
            ties = tie_nets(design, tie_value)
            if not ties:
                raise PlanError(f"no tie cell of value {tie_value} outside the spares")
            gate_place = design.place(gate)
            tie_cell, tie_net = min(ties, key=lambda tie: distance(design.place(tie[0]), gate_place))
            lines.append(f"eco_plan_move {gate} {reset_pin} {inputs[reset_pin]} {{{tie_net}}}")
            report.append(f"{flop}: {gate}/{reset_pin} from {inputs[reset_pin]} to {tie_net} of {tie_cell} "
                          f"({distance(design.place(tie_cell), gate_place):.1f} um away)")
    except (PlanError, NetlistError, OSError, KeyError) as error:
        print(f"FAIL plan: {error}")
        return 1

    header = f"# generated by flow/eco_reset_crossing_plan.py from {args.netlist} and {args.def_path}\n"
    Path(args.plan).write_text(header + "\n".join(lines) + "\n")
    Path(args.report).write_text(header + "\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())

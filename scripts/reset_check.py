import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"reset: FAIL, {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]} did not finish: {error}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


# before version 13, Icarus leaves the delayed signals of the kit's timing checks undriven, so
# clock gates and flops of the kit's models never switch
def check_icarus(work):
    run(["iverilog", "-V"], work / "iverilog_version.log", 60)
    found = re.search(r"Icarus Verilog version (\d+)", (work / "iverilog_version.log").read_text())
    if not found or int(found.group(1)) < 13:
        fail("Icarus Verilog 13 or later is needed for the kit's cell models")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description with the RTL files")
    parser.add_argument("--rtl", help="folder that holds the RTL files, in place of the paths that the description gives")
    parser.add_argument("--reset-edges", type=int, default=2,
                        help="clk edges from the first that samples rst_n low to the one that clears the control flip-flops")
    parser.add_argument("--clk-ps", type=int, default=1250)
    parser.add_argument("--work", default=str(ROOT / "build/checks/reset"))
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    check_icarus(work)
    cell_models = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    icg_model = cell_models / "asap7sc7p5t_SEQ_RVT_TT_220101.v"

    design_file = Path(arguments.design)
    try:
        design = json.loads(design_file.read_text())
        if arguments.rtl:
            sources = [Path(arguments.rtl) / Path(name).name for name in design["files"]]
        else:
            sources = [ROOT / name for name in design["files"]]
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail(f"cannot read the RTL list of {design_file.name}: {error}")
    if not sources:
        fail(f"{design_file.name} lists no RTL files")
    for path in sources + [ROOT / "sim/fakeregfile_128x64.v", icg_model]:
        if not path.is_file():
            fail(f"cannot read {path}")

    binary = work / "reset.vvp"
    run(["iverilog", "-g2012", "-o", str(binary), "-s", "reset_tb", str(ROOT / "scripts/reset_tb.v")]
        + [str(path) for path in sources] + [str(ROOT / "sim/fakeregfile_128x64.v"), str(icg_model)],
        work / "iverilog.log", 600)
    log = work / "vvp.log"
    run(["vvp", "-n", str(binary), f"+reset_edges={arguments.reset_edges}", f"+clk_ps={arguments.clk_ps}"], log, 600)

    result = None
    unknown_lines = []
    for line in log.read_text().splitlines():
        found = re.match(r"RESULT clk_checks (\d+) cfg_checks (\d+) unknown (\d+) events (\d+) of (\d+) "
                         r"acknowledged (\d+) cfg_ack (\w)$", line)
        if found:
            result = found.groups()
        elif line.startswith("UNKNOWN at"):
            unknown_lines.append(line)
        elif not re.search(r"\$finish called at", line):
            fail(f"unexpected simulator output: {line}")
    if result is None:
        fail(f"the simulation printed no result, see {log}")
    for line in unknown_lines:
        print(line)

    clk_checks, cfg_checks, unknown, events, records, acknowledged = map(int, result[:6])
    summary = (f"{clk_checks} clk and {cfg_checks} cfg_clk cycles checked from {arguments.reset_edges} edges after reset, "
               f"{events} of {records} events, register read {'acknowledged' if acknowledged else 'not acknowledged'}")
    if unknown:
        fail(f"{unknown} X or Z samples on m_axis_tvalid, m_axis_tlast, cfg_ack or scan_out; {summary}")
    if events != records or not acknowledged or result[6] != "0":
        fail(f"the run did not pass the records and the access; {summary}")
    print(f"reset: PASS, no X or Z on m_axis_tvalid, m_axis_tlast, cfg_ack or scan_out; {summary}")


if __name__ == "__main__":
    main()

import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))

import lockstep  # noqa: E402

SCRIPT = Path(__file__).resolve().parents[2] / "checks" / "lockstep.py"

TOP = """module dlmap
  import dlmap_pkg::*;
(
  input  logic       clk_core,
  input  logic [3:0] lanes_in,
  output logic [3:0] lane_out
);
  // one lane a bit
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    lane #(.WIDTH(1)) u_lane (.clk(clk_core), .d(lanes_in[lane]), .q(lane_out[lane]));
  end
  sync_bits u_sync [1:0] (.clk(clk_core));
  sg13g2_slgcp_1 u_cell (.CLK(clk_core));
  string label = "lane u_fake (";
endmodule : dlmap
"""

LANE = """module lane #(parameter int WIDTH = dlmap_pkg::LANES) (input logic clk, input logic d, output logic q);
  logic lane;
  always_ff @(posedge clk) lane <= d;
  assign q = lane;
endmodule
"""

PACKAGE = """package dlmap_pkg;
  localparam int LANES = 4;
endpackage : dlmap_pkg
"""

SYNC = "module sync_bits (input logic clk);\nendmodule\n"


def renamed(text):
    names = lockstep.defined_names([TOP, LANE, PACKAGE, SYNC])
    return lockstep.rename(text, names)[0]


def test_definitions_found():
    assert lockstep.defined_names([TOP, LANE, PACKAGE, SYNC]) == {"dlmap", "lane", "dlmap_pkg", "sync_bits"}


def test_instantiations_renamed():
    text = renamed(TOP)
    assert "module a1_dlmap" in text
    assert "import a1_dlmap_pkg::*;" in text
    assert "a1_lane #(.WIDTH(1)) u_lane" in text
    assert "a1_sync_bits u_sync [1:0]" in text
    assert "endmodule : a1_dlmap" in text


def test_signals_comments_strings_and_kit_cells_kept():
    text = renamed(TOP)
    assert "genvar lane = 0; lane < 4; lane++" in text
    assert "lanes_in[lane]" in text
    assert "// one lane a bit" in text
    assert '"lane u_fake ("' in text
    assert "sg13g2_slgcp_1 u_cell" in text


def test_package_references_renamed():
    assert "WIDTH = a1_dlmap_pkg::LANES" in renamed(LANE)
    assert "logic lane;" in renamed(LANE)
    assert renamed(PACKAGE) == "package a1_dlmap_pkg;\n  localparam int LANES = 4;\nendpackage : a1_dlmap_pkg\n"


def test_ports():
    assert lockstep.ports(TOP, "dlmap") == {"clk_core": "input", "lanes_in": "input", "lane_out": "output"}


def test_judge_pass():
    output = "run workload\nBENCH PASS\nLOCKSTEP checks 120 mismatches 0\n"
    assert lockstep.judge(output, 0) == (None, 120, 0)


def test_judge_mismatch():
    output = ("LOCKSTEP MISMATCH at 210.100 ns after clk_reg: reg_rdata a1 00000001 b0 00000000\n"
              "BENCH PASS\nLOCKSTEP checks 120 mismatches 1\n")
    problem, checks, mismatches = lockstep.judge(output, 0)
    assert problem.startswith("1 mismatches, first at 210.100 ns") and (checks, mismatches) == (120, 1)


def test_judge_failures():
    assert lockstep.judge("BENCH FAIL: 2 errors in run drop\nLOCKSTEP checks 5 mismatches 0\n", 0)[0] \
        == "BENCH FAIL: 2 errors in run drop"
    assert lockstep.judge("BENCH PASS\n", 0)[0] == "0 LOCKSTEP checks lines, one expected"
    assert lockstep.judge("BENCH PASS\nLOCKSTEP checks 0 mismatches 0\n", 0)[0] == "zero checks"
    assert lockstep.judge("BENCH PASS\nLOCKSTEP checks 9 mismatches 0\n", 1)[0] == "simulator exit code 1"
    assert lockstep.judge("", 1)[0] == "no output"
    assert lockstep.judge("time-out after 300 s\n", None)[0] == "time-out after 300 s"


def test_missing_design_file(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "--a1", str(tmp_path / "a1.json"), "--b0",
                             str(tmp_path / "b0.json"), "--config", str(tmp_path / "b0.toml"), "--work",
                             str(tmp_path / "work"), "--", "simulate", "{files}", "{top}"],
                            capture_output=True, text=True, env={"PDK_ROOT": str(tmp_path)})
    assert result.returncode == 1
    assert "is missing" in result.stderr


RUNS = {("dlmap_tb", "+test=workload"), ("dlmap_tb", "+test=eco1_resets"), ("dlmap_directed_tb", "+test=eco1_resets")}


def left_out(tmp_path, text):
    path = tmp_path / "left_out.toml"
    path.write_text(text)
    return lockstep.left_out_runs(path, RUNS)


def test_left_out_runs_with_their_reasons(tmp_path):
    found = left_out(tmp_path, '[[left_out]]\nreason = "new registers"\nruns = ["dlmap_directed_tb:+test=eco1_resets", '
                               '"dlmap_tb:+test=eco1_resets"]\n[[left_out]]\nreason = "other tones"\n'
                               'runs = ["dlmap_tb:+test=eco1_resets"]\n')
    assert found == {("dlmap_directed_tb", "+test=eco1_resets"): ["new registers"],
                     ("dlmap_tb", "+test=eco1_resets"): ["new registers", "other tones"]}


def test_left_out_runs_refused(tmp_path):
    bad = {
        '[[left_out]]\nreason = "gone"\nruns = ["dlmap_tb:+test=no_such_run"]\n': "which is no run of the configuration",
        '[[left_out]]\nreason = "top"\nruns = ["dlmap_directed_tb:+test=workload"]\n': "which is no run",
        '[[left_out]]\nreason = "form"\nruns = ["workload"]\n': "is not TOP:+test=NAME",
        '[[left_out]]\nruns = ["dlmap_tb:+test=workload"]\n': "needs a reason",
        '[[left_out]]\nreason = "empty"\nruns = []\n': "needs a reason",
        '[[left_out]]\nreason = "twice"\nruns = ["dlmap_tb:+test=workload", "dlmap_tb:+test=workload"]\n': "twice",
        'reason = "no entry"\n': "no [[left_out]] entry",
        '[[left_out]\n': "left_out.toml",
    }
    for text, message in bad.items():
        with pytest.raises(SystemExit) as failure:
            left_out(tmp_path, text)
        assert str(failure.value).startswith("FAIL") and message in str(failure.value), text
    with pytest.raises(SystemExit, match="is missing"):
        lockstep.left_out_runs(tmp_path / "absent.toml", RUNS)

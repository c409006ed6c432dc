import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))

import register_trace  # noqa: E402

PACKAGE = """package dlmap_pkg;
  localparam int LANES = 4;
  typedef struct packed { logic last; logic [5:0] index; } tag_t;
endpackage
"""

TOP = """module dlmap import dlmap_pkg::*; (
  input logic clk,
  (* keep *) output logic flag
);
  tag_t [2:0] tag;
  logic [3:0] age [LANES], spare;
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] word;
    queue #(.DEPTH(2 * LANES)) u_queue (.clk(clk));
  end
  function automatic logic [3:0] helper(input logic [3:0] value);
    logic [3:0] scratch;
    helper = value;
  endfunction
endmodule
"""

QUEUE = """module queue #(parameter int DEPTH = 1) (input logic clk);
  localparam int LAST = DEPTH - 1;
  logic [1:0] entry [LAST:0];
  always_ff @(posedge clk) entry[0] <= '0;
endmodule
"""

A1_TOP = TOP.replace("tag_t [2:0] tag;", "tag_t tag [3];")


def design(tmp_path, top):
    files = []
    for name, text in (("dlmap_pkg.sv", PACKAGE), ("dlmap.sv", top), ("queue.sv", QUEUE)):
        path = tmp_path / name
        path.write_text(text)
        files.append(path)
    return register_trace.Design(files)


def test_lookup_forms(tmp_path):
    b0 = design(tmp_path, TOP)
    assert b0.lookup("tag") == []
    assert b0.lookup("age") == [[0, 1, 2, 3]]
    assert b0.lookup("spare") == []
    assert b0.lookup("flag") == []
    assert b0.lookup("scratch") is None
    assert b0.lookup("missing") is None


def test_lookup_through_generate_and_parameters(tmp_path):
    b0 = design(tmp_path, TOP)
    assert b0.lookup("g_lane[2].word") == []
    assert b0.lookup("g_lane[1].u_queue.entry") == [[7, 6, 5, 4, 3, 2, 1, 0]]
    assert b0.lookup("g_lane[1].u_other.entry") is None


def test_unpacked_in_a1_compared_by_element(tmp_path):
    a1 = design(tmp_path, A1_TOP)
    ranges = a1.lookup("tag")
    assert ranges == [[0, 1, 2]]
    assert register_trace.element_expression("u_a1", "tag", ranges) == "{u_a1.tag[0], u_a1.tag[1], u_a1.tag[2]}"
    assert register_trace.element_expression("dut", "spare", []) == "dut.spare"


def test_exclusions():
    text, pattern, bits, reason = register_trace.parse_exclusion("u_desc_in.g_entry[*].word[61:36]=no reader")
    assert pattern.match("u_desc_in.g_entry[3].word") and not pattern.match("u_desc_in.skid_word")
    assert bits == (61, 36) and reason == "no reader"
    assert register_trace.parse_exclusion("u_read_side.read_addr=stale")[2] is None
    try:
        register_trace.parse_exclusion("u_read_side.read_addr")
    except register_trace.Fail as error:
        assert "no reason" in str(error)
    else:
        raise AssertionError("an exclusion without a reason passed")


def test_judge():
    compared = [{"name": "u_x.a", "mask": None}, {"name": "u_x.b", "mask": None}]
    output = ("BENCH PASS\nLOCKSTEP checks 10 mismatches 0\n"
              "REGISTER WIDTH 0 a1 4 b0 4\nREGISTER WIDTH 1 a1 7 b0 7\n"
              "REGISTER RESULT 0 samples 9 skipped 1 mismatches 0 first 0.000 known 0 first 0.000\n"
              "REGISTER RESULT 1 samples 8 skipped 2 mismatches 2 first 15.100 known 1 first 25.100\n")
    problem, results, _, widths = register_trace.judge(output, 0, compared)
    assert problem is None
    assert results[1] == (8, 2, 15.1, 1, 25.1) and widths == {0: 4, 1: 7}
    assert register_trace.judge(output.replace("a1 7 b0 7", "a1 7 b0 21"), 0, compared)[0] \
        == "u_x.b is 7 bits in A1 and 21 bits in B0"
    assert register_trace.judge(output.replace("REGISTER RESULT 1", "REGISTER OTHER 1"), 0, compared)[0] \
        == "1 register results, 2 expected"
    assert register_trace.judge(output.replace("BENCH PASS\n", "BENCH FAIL: 1 error\n"), 0, compared)[0] \
        == "BENCH FAIL: 1 error"

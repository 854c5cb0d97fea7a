# Dead module check on small designs

from conftest import run_script

SCRIPT = "scripts/check_hierarchy.py"

TOP = """
module top (input logic clk, input logic d, output logic q);
  logic middle;
  leaf first (.clk (clk), .d (d), .q (middle));
`ifdef SYNTHESIS
  leaf_synthesis second (.clk (clk), .d (middle), .q (q));
`else
  leaf second (.clk (clk), .d (middle), .q (q));
`endif
endmodule
"""

LEAF = """
module leaf (input logic clk, input logic d, output logic q);
  always_ff @(posedge clk) q <= d;
endmodule
"""

LEAF_SYNTHESIS = """
// module commented_out (input logic a);
module leaf_synthesis (input logic clk, input logic d, output logic q);
  always_ff @(posedge clk) q <= !d;
endmodule
"""

DEAD = """
module dead (input logic clk, input logic d, output logic q);
  always_ff @(posedge clk) q <= d;
endmodule
"""


def design(folder, *extra):
    files = []
    for name, text in (("top.sv", TOP), ("leaf.sv", LEAF), ("leaf_synthesis.sv", LEAF_SYNTHESIS)) + extra:
        path = folder / name
        path.write_text(text)
        files.append(path)
    return files


def test_every_module_used_passes(tmp_path):
    code, output = run_script(SCRIPT, "--top", "top", "--define", "SYNTHESIS", *design(tmp_path))
    assert code == 0
    assert "3 modules in 3 sources, 3 under top, 0 dead" in output


def test_dead_module_fails(tmp_path):
    code, output = run_script(SCRIPT, "--top", "top", "--define", "SYNTHESIS",
                              *design(tmp_path, ("dead.sv", DEAD)))
    assert code == 1
    assert "module dead" in output and "is instantiated nowhere under top" in output


def test_module_of_one_reading_needs_that_reading(tmp_path):
    code, output = run_script(SCRIPT, "--top", "top", *design(tmp_path))
    assert code == 1
    assert "module leaf_synthesis" in output


def test_missing_source_fails(tmp_path):
    code, output = run_script(SCRIPT, "--top", "top", tmp_path / "absent.sv")
    assert code == 1
    assert "missing" in output


def test_missing_top_fails(tmp_path):
    code, output = run_script(SCRIPT, "--top", "other", *design(tmp_path))
    assert code == 1
    assert "FAIL" in output

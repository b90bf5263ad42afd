"""The scan input proof on small netlists: it proves the good one and fails on each kind of break."""
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "scan_input_proof.py"

LIBERTY = """
library (small) {
  cell (BUF) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (INV) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (AND2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (SDF) {
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)";
    }
    pin (CLK) { direction : input; }
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (BADSDF) {
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SI)";
    }
    pin (CLK) { direction : input; }
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
}
"""

PARTITION = """
module part (clk, d, scan_en, scan_in, scan_out, q);
 input clk;
 input d;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output q;
 BUF hold1 (.A(scan_in[0]), .Y(n0));
 SEBUF se_buf (.A(scan_en), .Y(se));
 FLOP f0 (.CLK(clk), .D(d), .SE(se), .SI(n0), .QN(scan_out[0]));
 FLOP f1 (.CLK(clk), .D(d), .SE(SE1), .SI(scan_in[1]), .QN(scan_out[1]));
 BUF out (.A(scan_out[0]), .Y(q));
endmodule
"""

TOP = """
module top (clk, d, scan_en, other, scan_in, scan_out);
 input clk;
 input d;
 input scan_en;
 input other;
 input [2:0] scan_in;
 output [2:0] scan_out;
 BUF input1 (.A(scan_in[0]), .Y(a0));
 INV link (.A(scan_in[1]), .Y(a1));
 BUF en (.A(scan_en), .Y(part_en));
 part u_part (.clk(clk), .d(d), .scan_en(PART_EN), .scan_in({a1, a0}), .scan_out({scan_out[1], scan_out[0]}), .q(q));
 SDF top_flop (.CLK(clk), .D(TOP_D), .SE(scan_en), .SI(TOP_SI), .QN(scan_out[2]));
endmodule
"""


def run(tmp_path, flop="SDF", se_buf="BUF", se1="se", part_en="part_en", top_d="d", top_si="scan_in[2]", ports=None):
    (tmp_path / "small.lib").write_text(LIBERTY)
    (tmp_path / "part.v").write_text(PARTITION.replace("FLOP", flop).replace("SEBUF", se_buf).replace("SE1", se1))
    (tmp_path / "top.v").write_text(
        TOP.replace("PART_EN", part_en).replace("TOP_D", top_d).replace("TOP_SI", top_si))
    ports = ports or ["scan_in[0]", "scan_in[1]", "scan_in[2]"]
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--top", str(tmp_path / "top.v"), "--top-module", "top",
         "--partition", str(tmp_path / "part.v"), "--partition-module", "part",
         "--liberty", str(tmp_path / "small.lib"), "--ports", *ports],
        capture_output=True, text=True)
    return result.returncode, result.stdout


def test_good_netlists_are_proved(tmp_path):
    code, out = run(tmp_path)
    assert code == 0, out
    assert "scan_input_proof: PASS" in out
    assert "SI pins 3" in out


@pytest.mark.parametrize("change, text", [
    ({"top_d": "scan_in[2]", "top_si": "d"}, "reaches top_flop/D"),
    ({"se1": "d"}, "the SE of f1"),
    ({"part_en": "other"}, "u_part/scan_en follows the port other"),
    ({"flop": "BADSDF"}, "reaches f0/SI (BADSDF)"),
    ({"ports": ["scan_in[0]", "scan_in[5]"]}, "has no input port scan_in[5]"),
])
def test_each_break_fails(tmp_path, change, text):
    code, out = run(tmp_path, **change)
    assert code == 1, out
    assert text in out, out


def test_inverted_enable_fails(tmp_path):
    code, out = run(tmp_path, se_buf="INV")
    assert code == 1, out
    assert "se_buf/Y (INV) drives se" in out, out


def test_undriven_enable_fails(tmp_path):
    code, out = run(tmp_path, part_en="part_en_n")
    assert code == 1, out
    assert "nothing drives part_en_n" in out, out

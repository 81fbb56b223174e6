"""SPEF join and annotation verdicts of scripts/check_flat_timing.py, on small hand-written inputs."""

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))

import check_flat_timing as flat  # noqa: E402

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT {c_unit} PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY
"""

# Pad p2c drives u_core's pin din across 30 ohm of chip wiring
CHIP = HEADER + """
*NAME_MAP
*1 core_din
*2 u_core
*3 u_pad.u_cell

*PORTS
din I

*D_NET *1 0.003
*CONN
*I *3:p2c O *D sg13g2_IOPadIn
*I *2:din I *D gopak_core
*CAP
1 *3:p2c 0.001
2 *1:5 0.001
3 *2:din 0.001
*RES
1 *3:p2c *1:5 10
2 *1:5 *2:din 20
*END
"""

# Port din feeds buffer u_in across 40 ohm, and a second net couples to the port
CORE = HEADER + """
*NAME_MAP
*1 din
*2 inner
*3 u_in
*4 u_next

*PORTS
din I

*D_NET *1 0.004
*CONN
*P din I
*I *3:A I *D sg13g2_buf_1
*CAP
1 din 0.002
2 *1:7 0.002
*RES
1 din *1:7 15
2 *1:7 *3:A 25
*END

*D_NET *2 0.0005
*CONN
*I *3:X O *D sg13g2_buf_1
*I *4:A I *D sg13g2_buf_1
*CAP
1 *3:X 0.0002
2 *2:3 din 0.0003
*RES
1 *3:X *4:A 5
*END
"""


def write(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return path


def merged(tmp_path, chip_unit="1", core_unit="1"):
    chip = write(tmp_path, "chip.spef", CHIP.format(design="top", c_unit=chip_unit))
    core = write(tmp_path, "core.spef", CORE.format(design="gopak_core", c_unit=core_unit))
    out = tmp_path / "flat.spef"
    joined = flat.merge_spef(chip, core, "u_core", out)
    return joined, out.read_text()


def net_block(text, name):
    start = text.index(f"*D_NET {name} ")
    return text[start:text.index("*END", start)]


def test_boundary_net_is_joined_at_the_core_pin(tmp_path):
    joined, text = merged(tmp_path)
    assert joined == 1
    block = net_block(text, "*1")
    junction = f"*1:{flat.JUNCTION_BASE}"
    # The core's buffer input is a load of the chip's net, behind both wires
    assert "*I *6:A I *D sg13g2_buf_1" in block
    assert "*2:din" not in block
    assert f"2 *1:5 {junction} 20" in block
    assert f"3 {junction} *1:{flat.CORE_NODE_BASE + 7} 15" in block
    assert f"4 *1:{flat.CORE_NODE_BASE + 7} *6:A 25" in block
    # Both levels' capacitance at the pin lands on one node
    assert f"{junction} 0.003" in block
    assert block.startswith("*D_NET *1 0.007")


def test_core_names_move_under_the_instance(tmp_path):
    _, text = merged(tmp_path)
    assert "*5 u_core/inner" in text
    assert "*6 u_core/u_in" in text
    block = net_block(text, "*5")
    assert f"*5:3 *1:{flat.JUNCTION_BASE} 0.0003" in block
    assert "*D_NET *4 " not in text
    assert text.count("*D_NET") == 2


def test_different_units_are_refused(tmp_path):
    with pytest.raises(flat.SpefError, match="C_UNIT"):
        merged(tmp_path, chip_unit="1.12")


def test_unread_net_section_is_refused(tmp_path):
    core = CORE.replace("*RES\n1 *3:X", "*INDUC\n1 *3:X *4:A 1\n*RES\n1 *3:X")
    write(tmp_path, "core.spef", core.format(design="gopak_core", c_unit="1"))
    chip = write(tmp_path, "chip.spef", CHIP.format(design="top", c_unit="1"))
    with pytest.raises(flat.SpefError, match="INDUC"):
        flat.merge_spef(chip, tmp_path / "core.spef", "u_core", tmp_path / "flat.spef")


def test_wire_free_nets_of_a_layout(tmp_path):
    layout = write(tmp_path, "chip.def", """SPECIALNETS 2 ;
    - clk ( PIN clk ) ( IO_BOND_u_pad_clk.u_cell pad ) ( u_pad_clk.u_cell pad ) + USE SIGNAL ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 2000 + SHAPE STRIPE ( 0 0 ) ( 100 * ) ;
END SPECIALNETS
NETS 1 ;
    - core_clk ( u_pad_clk.u_cell p2c ) ( u_core clk ) + USE SIGNAL
      + ROUTED Metal3 ( 0 0 0 ) ( 100 * ) ;
END NETS
""")
    assert flat.wire_free_nets(layout) == {"clk"}


SESSION_LOG = """ANNOTATION
Found 3 unannotated drivers.
 clk
 u_core/spare_0_0/Y
 u_core/_000001_/Y
Found 0 partially unannotated drivers.

END_ANNOTATION
DRIVER\tclk\tclk\tu_pad_clk.u_cell/pad
DRIVER\tu_core/spare_0_0/Y\t-\t
DRIVER\tu_core/_000001_/Y\tu_core/_000002_\t{loads}
CHECK_SETUP
Warning: There is 1 unclocked register/latch pin.
  u_core/spare_0_11/CLK
END_CHECK_SETUP
UNCLOCKED\tu_core/spare_0_11/CLK\t{fanout}
worst slack max 0.500
tns max 0.000
worst slack min 0.100
tns min 0.000
"""


def judged(tmp_path, loads, fanout):
    log = write(tmp_path, "func_slow.log", SESSION_LOG.format(loads=loads, fanout=fanout))
    return {line.split(":")[0]: line for line in flat.judge("func", "slow", 0, log, {"clk"})}


def test_unloaded_drivers_and_bonded_pins_pass(tmp_path):
    verdicts = judged(tmp_path, "", "0")
    assert verdicts["PASS  parasitics func slow"].endswith("2 unloaded drivers, 1 pad nets without wire, "
                                                          "0 loaded nets and 0 partial nets unannotated")
    assert "PASS  setup check func slow" in verdicts
    assert "PASS  setup func slow" in verdicts and "PASS  hold func slow" in verdicts


def test_loaded_net_without_parasitics_fails(tmp_path):
    verdicts = judged(tmp_path, "u_core/_000003_/A", "0")
    assert "1 loaded nets without parasitics: u_core/_000001_/Y on u_core/_000002_" \
        in verdicts["FAIL  parasitics func slow"]


def test_unclocked_register_with_fanout_fails(tmp_path):
    verdicts = judged(tmp_path, "", "2")
    assert "unclocked register drives logic: u_core/spare_0_11/CLK" in verdicts["FAIL  setup check func slow"]


def test_missing_report_fails(tmp_path):
    log = write(tmp_path, "func_slow.log", SESSION_LOG.split("CHECK_SETUP")[0])
    assert [line.split(":")[0] for line in flat.judge("func", "slow", 0, log, set())] == ["FAIL  func slow"]

# ============================================================================
# test_unit_golden.py  Golden image top level over SPI
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rtlsim  # noqa: E402

ROOT = rtlsim.ROOT
GOLDEN_ID = 0x4F434D01


def test_golden_image_registers_and_flash():
    # IMAGE, locks, absent domains, PHY control and flash commands through
    # USRMCLK, refusals in the SPI status byte
    files = [rtlsim.testbench("golden"), ROOT / "tb" / "top" / "spi_host.sv",
             ROOT / "tb" / "models" / "spi_flash.sv"]
    files += sorted((ROOT / "tb" / "models" / "ecp5").glob("*.sv"))
    files += rtlsim.unit_sources("golden", "ocm_golden_top.sv")
    files += sorted((ROOT / "rtl" / "ctl").glob("*.sv"))
    simulator = rtlsim.build_verilator("infra/golden", "tb_golden", files)
    done = rtlsim.run(simulator, {})
    print("golden: %s" % " ".join("%s=%s" % item for item in done.items()))
    assert int(done["errors"]) == 0
    assert int(done["checks"]) >= 50

    # The golden image keeps the version byte of release 1.0, so the host
    # can tell it from the production image (0x4F434D02)
    assert done["id"] == "%08x" % GOLDEN_ID, "golden ID register reads %s, expected %08x" % (done["id"], GOLDEN_ID)

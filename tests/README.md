<!-- ======================================================================= -->
<!-- README.md              Solan-RPB test inputs                           -->
<!-- ======================================================================= -->

# Test inputs

The project's own test inputs sit in tests/cases/, one folder a test, each
with its runner, its benches and the behavioural cell models that it needs.
Files taken from elsewhere would sit in tests/fixtures/. The project takes
none, so that folder does not exist. The scan shift test reads the kit's
cell models where the kit is installed and copies none of them.

The table below lists each test, the make target that runs it and what it
reads.

| Folder | Make target | Reads |
|---|---|---|
| tests/cases/gray_pointer | gray-pointer (part of make test) | the elastic buffer RTL at every depth 6 to 12 |
| tests/cases/xcheck | xcheck (part of make test and make signoff) | the RTL and the SRAM's simulation model |
| tests/cases/scan_shift | run by make signoff | the routed netlist and the scan chain report; spare flops, named spare_<group>_sdfh_<index>, must be on no chain |

The module bench of the sign-off function check sits in tb/, and the
SRAM's simulation model in sim/.

# ==========================================================================
# fitzroy.tcl : top settings of the hold-repair recovery
# ==========================================================================

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Release 1.1's pins, from the released top's floorplan, so that the top's
# abstract stays that of release 1.1.
if {[info exists ::env(RELEASED_BUILD)] && $::env(RELEASED_BUILD) ne ""} {
    set released_pins $::env(RELEASED_BUILD)/fitzroy/floorplan/fitzroy.def
}

# --------------------------------------------------------------------------
# Nets that switch in test
# --------------------------------------------------------------------------

# The scan enable and test mode nets are repaired on the global routes with
# both ports free, as at the 900 MHz grade, where sign-off found the clock
# gates' SE pins over the slew limit without it.
set switching_ports {scan_en 0 test_mode 0}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# The top's own chains are stitched again once the trees are built, from
# each flop's clock leaf, ahead of hold repair.
set chain_order clock_leaf

# Leaves that arrive within 3 ps of the latest one left may come in the
# order of distance. On release 1.1's tree that shortened the lane's scan
# hops from 27.9 to 24.5 mm for 78 more hold buffers (make
# recovery-estimate), and the workload's power follows the wire.
set chain_tolerance 3.0

# --------------------------------------------------------------------------
# SRAM clocks
# --------------------------------------------------------------------------

# Each SRAM's clock lead counts from the earliest register that launches
# its inputs. In run K1 the tile banks' write data registers sat on gated
# leaves earlier than the nearest register leaf, and the SRAM inputs took
# 2,300 hold buffers against 909 in release 1.1.
set sram_lead_reference launch

# The lead is measured once the SRAM's buffer is in, and the buffer climbs
# the tree until it is met. In run K2 the tile bank 6 was clocked only
# 25.9 ps ahead of its nearest register leaf at SS, against the 70 ps that
# the top's clock tree step plans, and its write data took 700 hold
# buffers.
set sram_lead_check 1

# --------------------------------------------------------------------------
# Hold margins
# --------------------------------------------------------------------------

# Release 1.1 ended with 9.0 ps of hold slack at FF in the lane, 12.9 ps at
# the top and 10.5 ps in flat timing of the whole block (run V3), against
# the 4 to 6 ps that flat timing takes from a block's own figure. The
# global-route margin of 15 ps therefore pays for more than that, and the
# recovery repairs to 10 ps there and to 6 ps on the extracted routes.
set tech(hold_margin,grt) 10
set tech(hold_margin,eco) 6

# The SRAMs' lead is also held at FF, where the 70 ps at SS had shrunk
# below what the SRAMs' 50 ps hold time needs: bank 0 of run K6 took 558
# hold buffers on its write data. The FF lead of 45 ps covers that hold
# time and the 10 ps uncertainty, less the launching flop's 25 ps clock to
# output, with 10 ps for the derate on the unshared clock paths.
set sram_lead_fast 45

# --------------------------------------------------------------------------
# Output port registers
# --------------------------------------------------------------------------

# Registers that launch outputs from a leaf ahead of the mean register
# arrival at FF get a lag buffer. In run K6 the coefficient output
# registers sat on early leaves and took 1,251 hold buffers, against 47 in
# release 1.1.
set output_register_lag 1

# --------------------------------------------------------------------------
# Setup margin of the clock tree stage
# --------------------------------------------------------------------------

# In run K7 the routed slack came out 1.9 ps (lane) and 11.3 ps (top) below
# the post-tree figure, where release 1.1 gained 12 to 34 ps, so the
# recovery's margin is their mean loss, rounded to 5 ps. The stage repairs
# to the global-route margin as before, so the layout does not change.
set tech(margin,cts) 5

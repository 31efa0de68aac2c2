Layout checks of the CI flow on bad inputs
==========================================

``make ci-flow`` ends with four short checks on the lane's global placement (``flow/common/check_*.tcl``). Each was
run once on the passing database of the lane at ``STAGE_BLOCKS`` 2 and once on a copy spoiled in one way, made in
a scratch folder by a few database or constraint edits. All four pass on the good inputs and fail on the bad ones
with exit status 1.

======================  ========================================================  ==========================================
Check                   Bad input                                                 Message
======================  ========================================================  ==========================================
constraints match       ``func.sdc`` with one more input delay on                 ``matches nothing: get_ports coef_datum*``
                        ``coef_datum*``
endpoints constrained   ``func.sdc`` without its ``set_output_delay`` lines       ``85 unconstrained endpoints``
macros legal            ``u_banks.u_bank0`` turned to R90                         ``u_banks.u_bank0/u_macro stands in R90,
                                                                                  which turns its gates across the fins``
supplies connected      VDD pin of ``u_inbuf.coef_ready`` disconnected            ``u_inbuf.coef_ready$_SDFF_PP0_/VDD is on
                                                                                  no POWER net``
======================  ========================================================  ==========================================

The supply check traces only the grid and the SRAM pins at global placement, because the cells do not stand on
the rails before legalization. On the legal placement (``3_3_placed``) it traces every cell pin too and passes.
The macro check also fails on an unfixed macro, one outside the core or off the manufacturing grid and an
overlap; these cases were not tried on a bad input. Its channel rule refuses a gap under 5 um between two macros
only where a pin edge faces it, since the router must reach those pins there; a gap between two backs or pinless
ends carries nothing, and 0 um is abutment. Release 2.0's upright lane stands its SRAMs 1.07 and 1.92 um apart
in that way, which the earlier rule (any gap under 5 um) failed in CI. The rule was seen to fail on the lane's
global placement with the input buffer turned to MY, its pins facing the AC table's back 1.07 um away (exit 1).

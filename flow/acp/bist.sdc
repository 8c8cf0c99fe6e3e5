# BIST select
# The march controller holds its select of the top's collars at 1 for the whole run, so every
# SRAM is timed from its collar's BIST inputs. QN at 0 is a stored 1.
set_case_analysis 0 [get_pins {u_mbist_controller.bist_active*/QN}]
# The select passed on to the slices' collars is held at 1 the same way.
set_case_analysis 0 [get_pins {u_mbist_controller.slice_active*/QN}]

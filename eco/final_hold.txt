# ----------------------------------------------------------------------------
# final_hold.txt
# Hold buffers of the final revision's routed database
# ----------------------------------------------------------------------------

# Load pin, buffer cell. The first whole sign-off of the final revision found
# this input missing hold at FF by 0.3 fs against the mean clock arrival,
# which the flow's own two-corner session read as 9.4 ps of slack.
{u_tile_store.port_addr\[6\]$_DFF_P_/D} BUFx2_ASAP7_75t_R

# Release 1.1's first whole sign-off of the final revision found these
# missing hold at FF by 0.3 to 2.0 ps, and the two record inputs after them
# within 2.2 ps, while the flow's session read them as met.
{u_tile_store.u_bank0_ram1.u_macro/wd_in\[78\]} BUFx2_ASAP7_75t_R
{u_tile_store.u_bank0_ram1.u_macro/wd_in\[85\]} BUFx2_ASAP7_75t_R
{u_record_store.port_data\[59\]$_DFF_P_/D} BUFx2_ASAP7_75t_R
{u_record_store.port_data\[21\]$_DFF_P_/D} BUFx2_ASAP7_75t_R
{u_record_store.port_data\[22\]$_DFF_P_/D} BUFx2_ASAP7_75t_R

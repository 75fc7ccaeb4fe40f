# ----------------------------------------------------------------------------
# final_hold.txt
# Hold buffers of the final revision's routed database
# ----------------------------------------------------------------------------

# Load pin, buffer cell. The first whole sign-off of the final revision found
# this input missing hold at FF by 0.3 fs against the mean clock arrival,
# which the flow's own two-corner session read as 9.4 ps of slack.
{u_tile_store.port_addr\[6\]$_DFF_P_/D} BUFx2_ASAP7_75t_R

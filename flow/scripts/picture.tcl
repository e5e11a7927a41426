# rdc picture of the routed design
read_db $::env(FLOW_OUT)/final.odb
save_image -web -width 1000 $::env(FLOW_OUT)/final.png

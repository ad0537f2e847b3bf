# Port stages held beside their pins

source flow/ammonite_mcc/port_stage.tcl
place_port_stages FIRM

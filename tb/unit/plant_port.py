import sys

# Each fault is one edit of one unit of the packet port.
faults = {
    # identification taken one byte late
    "identification_late": ("frame_parser",
                            "11'd19: identification      <= current[8:0];",
                            "11'd20: identification      <= current[8:0];"),
    # identification sent where the stepping field should win
    "ident_over_field": ("rgmii_tx",
                         "take_ident_high <= frame_ident_enable && !field_here && position == IDENT_HIGH;",
                         "take_ident_high <= frame_ident_enable && position == IDENT_HIGH;"),
    # marker stamped with the cycle before the one it leaves in
    "marker_stamp": ("speed_bridge",
                     "{cycle_stamp + 1'b1, 9'd0,",
                     "{cycle_stamp, 9'd0,"),
    # RX_CONTROL reaching the flow lookups in the acknowledge cycle
    "source_early": ("packet_port",
                     ".number_from_identification(issue_ident_number),",
                     ".number_from_identification(rx_ident_number),"),
    # TX_IDENT disabled after the device reset
    "ident_default": ("packet_port",
                      "tx_ident_enable <= 1'b1;",
                      "tx_ident_enable <= 1'b0;"),
}

if len(sys.argv) == 1:
    print(" ".join(faults))
    sys.exit(0)

name, output = sys.argv[1], sys.argv[2]
unit, before, after = faults[name]
path = f"rtl/shell/{unit}.sv"
source = open(path).read()
if source.count(before) != 1:
    sys.exit(f"plant_port: {path} no longer has the line of {name}")
open(output, "w").write(source.replace(before, after))
print(path)

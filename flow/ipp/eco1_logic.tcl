# Substitution logic of eco1

source flow/ipp/setup.tcl

set eco_dir $::env(ECO_DIR)
set liberty $corner_lib(slow)

# Cut the substitution out of the patched line buffer
set channel [open $eco_dir/rtl/ipp_line_buffer.sv r]
set lines [split [read $channel] \n]
close $channel
set first [lsearch -glob $lines {*// Find the usable neighbours*}]
set last [lsearch -glob $lines {*// Assemble the column*}]
if {$first < 0 || $last <= $first} {
    error "eco1: no substitution block in $eco_dir/rtl/ipp_line_buffer.sv"
}
set body [join [lrange $lines $first [expr {$last - 1}]] \n]

# Wrap it with the gather registers as inputs. The base netlist ORs each
# uncorrectable bit into the flag bits after this point, so the registers'
# own word stands in for flagged_word and the ECO passes that OR a flag that
# is cleared where the word is replaced.
set channel [open $eco_dir/substitution.sv w]
puts $channel "module ipp_eco1_substitution (
  input  logic \[3:0\]\[25:0\] gather_word,
  input  logic \[3:0\]       gather_uncorrectable,
  input  logic \[3:0\]       gather_in_frame,
  input  logic             gather_top_second,
  output logic \[3:0\]\[25:0\] substituted_word,
  output logic \[3:0\]       flag_kept
);

  logic \[3:0\]       usable;
  logic \[3:0\]       replace;
  logic \[3:0\]\[25:0\] neighbour_word;
  logic \[3:0\]\[25:0\] flagged_word;

  assign flagged_word = gather_word;
  assign flag_kept = gather_uncorrectable & ~replace;

$body
endmodule"
close $channel

# Map to the kit's cells at the slow corner
set dont_use_args {}
foreach pattern {*probe* *lpflow*} {
    lappend dont_use_args -dont_use $pattern
}
yosys read_liberty -lib $liberty
yosys read_slang --top ipp_eco1_substitution $eco_dir/substitution.sv
yosys synth -top ipp_eco1_substitution -flatten -noabc
yosys abc -D 12000 -liberty $liberty {*}$dont_use_args
yosys splitnets -ports
yosys opt_clean -purge
yosys tee -o $eco_dir/substitution_stat.txt stat -liberty $liberty
yosys write_verilog -noattr -noexpr -nohex -nodec $eco_dir/substitution.v

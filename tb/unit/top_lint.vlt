// ==============================================================================
// top_lint.vlt    Verilator lint waivers for the whole RTL
// ==============================================================================
`verilator_config

// Scan chains are stitched by the flow, so scan_in has no load in the RTL.
lint_off -rule UNUSEDSIGNAL -file "*rtl/msd.sv" -match "*'scan_in'*"

// The package holds the complete record and register maps; each unit uses part.
lint_off -rule UNUSEDPARAM -file "*rtl/msd_pkg.sv"

// One module per file, and the kit cell model is named after the cell.
lint_off -rule DECLFILENAME -file "*tb/unit/top_icg_model.sv"

input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '@TOP@'
verilog_design2_top: '@TOP@'
liberty_files: [@LIBERTY@]
mode: replace
golden_x: free
coarse_cells: true
clock: [@CLOCKS@]
control_rule: off
constants: {@CONSTANTS@}
hints: ['in/stages']
budget_wall_s: @WALL_S@
threads: @THREADS@
report_json: report.json
log_file: eqcheck.log

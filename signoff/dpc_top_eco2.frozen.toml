# Written by flow/eco_functional.tcl from the ECO's database; make eco2-frozen copies it.
[frozen]
start = "build/dpc_top_vt/layout/dpc_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_32736_",
  "_32739_",
  "_39959_",
  "_43468_",
  "_43469_",
  "_43470_",
  "_43894_",
  "_43895_",
  "eco1_35548",
  "eco1_35556",
  "eco1_44649",
  "eco1_44650",
  "eco1_44651",
  "eco1_44652",
  "eco1_44656",
  "eco1_44657",
  "eco1_44662",
  "eco1_44672",
  "eco1_48637",
  "eco1_48638",
  "eco1_hold24977",
  "eco1_hold24978",
  "hold22093",
]
reason = "ECO 2 takes the reset off three synchronizers of the APB block and widens the KERNEL sum's compare, and removes the gates that the changed registers no longer read."

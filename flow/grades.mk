# Core clock grades

# The specification's grade and the 150 MHz grade share one layout. Each
# sets the core period of func, capture and bist, and the partition's
# scan_in budget after the falling edge (specification, Sizes and margins).
# The layout flow and scan shift keep their own values.
GRADES := 137.5 150
GRADE_PERIOD_NS_137.5  := 7.2727
GRADE_PERIOD_NS_150    := 6.6667
GRADE_SCAN_IN_NS_137.5 := 2.8
GRADE_SCAN_IN_NS_150   := 2.5

# grade_env(grade): the variables that the constraints read for the grade
grade_env = CORE_PERIOD_NS=$(GRADE_PERIOD_NS_$(1)) SCAN_IN_BUDGET_NS=$(GRADE_SCAN_IN_NS_$(1))

# Steps run by the team's tools; see tools/README.rst
include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))

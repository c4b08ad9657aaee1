# Abstract and clock insertion of the top against release 1.1

ABSTRACT_REFERENCE := signoff/reference/tsc_top_abstract_1_1.lef
ABSTRACT_BUILT := $(TOP)/tsc_top_abstract.lef
ABSTRACT_HEADER := \# Abstract of tsc_top without the line that names its database, written by make abstract-top or abstract-reference
INSERTION_REFERENCE := signoff/reference/insertion_1_1.txt

# Drop the line that names the database, so that abstracts of two releases compare equal
abstract_copy = sed '1c\$(ABSTRACT_HEADER)' $(1) > $(2)

.PHONY: abstract-top abstract-reference check-abstract test-abstract check-insertion
abstract-top: gds-top
	@echo "== abstract of tsc_top for the comparison with release 1.1"
	openroad -no_init -no_splash -threads $(NUM_CORES) -python -exit scripts/abstract_lef.py $(TOP)/6_final.odb \
	  $(TOP)/tsc_top_full_abstract.lef > $(TOP)/logs/6_5_abstract.log 2>&1 || { tail -20 $(TOP)/logs/6_5_abstract.log; exit 1; }
	$(call abstract_copy,$(TOP)/tsc_top_full_abstract.lef,$(ABSTRACT_BUILT))

# Write the committed reference from a release's LEF view (release 1.1: build/eco/views/tsc_top/tsc_top.lef at commit ee36fac)
abstract-reference:
	test -s "$(ABSTRACT_SOURCE)" || { echo "abstract: give ABSTRACT_SOURCE, the LEF view of the release"; exit 1; }
	$(call abstract_copy,$(ABSTRACT_SOURCE),$(ABSTRACT_REFERENCE))

# Compare an abstract with the reference; $(1): abstract, $(2): file for the differences. check-abstract runs it without
# make's echo, since a release fault looks for its failure message in the output
abstract_compare = test -s $(1) || { echo "abstract: FAIL $(1) is missing"; exit 1; }; \
  diff $(ABSTRACT_REFERENCE) $(1) > $(2) || { head -20 $(2); echo "abstract: FAIL the abstract differs from release 1.1's"; exit 1; }

check-abstract:
	@echo "== abstract of tsc_top against release 1.1's"
	@echo "abstract: diff $(ABSTRACT_REFERENCE) $(ABSTRACT_BUILT)"
	@$(call abstract_compare,$(ABSTRACT_BUILT),$(TOP)/abstract.diff)
	@echo "abstract: PASS the abstract equals release 1.1's apart from the line that names its database"

# The comparison on a copy of the abstract with adc0_data[0] moved 1 um east
ABSTRACT_FAULT := $(CHECKS)/faults/abstract
test-abstract:
	rm -rf $(ABSTRACT_FAULT)
	mkdir -p $(ABSTRACT_FAULT)
	python3 tests/faults/move_lef_pin.py $(ABSTRACT_BUILT) $(ABSTRACT_FAULT)/tsc_top_abstract.lef
	if ( $(call abstract_compare,$(ABSTRACT_FAULT)/tsc_top_abstract.lef,$(ABSTRACT_FAULT)/abstract.diff) ) \
	  > $(ABSTRACT_FAULT)/check.log 2>&1; then \
	  cat $(ABSTRACT_FAULT)/check.log; echo "abstract: FAIL the comparison passed a moved pin"; exit 1; fi
	grep 'FAIL the abstract differs' $(ABSTRACT_FAULT)/check.log
	@echo "abstract: PASS the comparison finds the moved pin"

# Clock insertion of the timing views against release 1.1's, per corner
check-insertion:
	python3 scripts/compare_insertion.py $(VIEWS) $(INSERTION_REFERENCE) --corners "$(HANDOFF_CORNERS)"

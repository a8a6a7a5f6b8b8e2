# The released DEFs and netlists, built again, against the checksums in
# their release notes: each must come out byte for byte whatever later
# releases add (make release-sums, and before every sign-off). Releases 1.1
# and 1.2 keep their banks here; their tops are built at their own commits,
# since the top's RTL has changed since.

.PHONY: release-sums release-sums-case

BANK_BASE_NETLIST := build/rob_bank/flow/results/asap7/rob_bank/base/6_final.v
TOP_BASE_NETLIST := build/rob_top/flow/results/asap7/rob_top/base/6_final.v

RELEASE_SUMS := \
  doc/release-1.1.rst "1.20 GHz" rob_bank DEF build/rob_bank/final.def \
  doc/release-1.1.rst "1.20 GHz" rob_bank netlist $(BANK_BASE_NETLIST) \
  doc/release-1.1.rst "1.25 GHz" rob_bank DEF build/rob_bank/final.def \
  doc/release-1.1.rst "1.25 GHz" rob_bank netlist $(BANK_BASE_NETLIST) \
  doc/release-1.2.rst both rob_bank DEF build/rob_bank/gated/final.def \
  doc/release-1.2.rst both rob_bank netlist build/rob_bank/gated/rob_bank.v \
  doc/release-1.4.rst both rob_bank DEF build/rob_bank/gated/final.def \
  doc/release-1.4.rst both rob_bank netlist build/rob_bank/gated/rob_bank.v \
  doc/release-1.4.rst "1.20 GHz" rob_top DEF build/rob_top/final.def \
  doc/release-1.4.rst "1.20 GHz" rob_top netlist $(TOP_BASE_NETLIST) \
  doc/release-1.4.rst "1.25 GHz" rob_top DEF build/rob_top/eco$(ECO_LAST_ROUND)/final.def \
  doc/release-1.4.rst "1.25 GHz" rob_top netlist build/rob_top/eco$(ECO_LAST_ROUND)/rob_top.v

release-sums: build/rob_bank/final.gds build/rob_top/final.gds build/rob_top/eco$(ECO_LAST_ROUND)/final.gds \
    build/rob_bank/gated/final.gds
	python3 scripts/release_sums.py $(RELEASE_SUMS)

# The check must refuse a file that differs from its row (the bank's DEF
# against the top's row) and a row that the note lacks
release-sums-case: build/rob_bank/final.gds
	@mkdir -p build/checks/cases
	@if python3 scripts/release_sums.py doc/release-1.1.rst "1.20 GHz" rob_top DEF build/rob_bank/final.def \
	    > build/checks/cases/release_sums.log 2>&1; then \
	  echo "case: release_sums passed a file with another checksum"; exit 1; fi
	@if python3 scripts/release_sums.py doc/release-1.1.rst "1.30 GHz" rob_top DEF build/rob_bank/final.def \
	    >> build/checks/cases/release_sums.log 2>&1; then \
	  echo "case: release_sums passed a row that the note lacks"; exit 1; fi
	@grep -c FAIL build/checks/cases/release_sums.log

CI_GOALS += release-sums-case

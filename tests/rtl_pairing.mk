# Register pairing case of the rtl check
# The matcher alone goes through the rtl check twice: with the netlist's own
# register names, and with the names of its two-dimensional arrays reversed
# in each row. Sign-off runs in a project folder of its own for each, and
# reads the database with its own OpenROAD, so that writes it too.

RTL_PAIRING_VARIANTS = named reversed

.PHONY: rtl-pairing-case

rtl-pairing-case: $(RTL_PAIRING_DIR)/synth/lce_cmp_match.v scripts/reverse_rows.py scripts/netlist_db.tcl \
		tests/cases/rtl_pairing/design.json tests/cases/rtl_pairing/matcher.toml
	@for variant in $(RTL_PAIRING_VARIANTS); do \
		root=$(RTL_PAIRING_DIR)/$$variant; \
		echo "rtl-pairing-case: building $$root"; \
		rm -rf $$root && mkdir -p $$root/rtl $$root/signoff || exit 1; \
		cp $(RTL_PAIRING_SOURCES) $$root/rtl/ && \
		cp tests/cases/rtl_pairing/design.json $$root/ && \
		cp tests/cases/rtl_pairing/matcher.toml $$root/signoff/ || exit 1; \
		if [ $$variant = named ]; then \
			cp $< $$root/matcher.v || exit 1; \
		else \
			python3 scripts/reverse_rows.py $< $$root/matcher.v || exit 1; \
		fi; \
		NETLIST_DB_VERILOG=$$root/matcher.v NETLIST_DB_TOP=lce_cmp_match NETLIST_DB_OUTPUT=$$root/matcher.odb \
			openroad -exit -no_splash scripts/netlist_db.tcl > $$root/netlist_db.log 2>&1 || \
			{ tail -5 $$root/netlist_db.log; exit 1; }; \
		echo "rtl-pairing-case: rtl check with $$variant registers"; \
		(cd $$root && signoff run signoff/matcher.toml --only rtl --out build/rtl -v) > $$root/rtl.log 2>&1; \
		grep -E "^ +(pass|fail) registers:" $$root/rtl.log || { tail -5 $$root/rtl.log; exit 1; }; \
	done

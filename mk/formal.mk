# Formal checks

FORMAL = build/formal

.PHONY: formal-busy formal-busy-catches

# Prove that no start reaches a busy unit, to any depth
formal-busy:
	mkdir -p $(FORMAL)
	sby -f -d $(FORMAL)/busy_prove tests/formal/register_busy.sby prove > $(FORMAL)/busy_prove.log
	grep -qx "PASS.*" $(FORMAL)/busy_prove/status
	@echo "formal-busy: PASS, proved to any depth"

# The proof must fail once DECODE reads no busy match
formal-busy-catches:
	mkdir -p $(FORMAL)
	sed -e "s/!unit_wait/1'b1/" -e "s/if (unit_wait)/if (1'b0)/" rtl/top/register_file.sv > $(FORMAL)/register_file_stale.sv
	test "$$(diff rtl/top/register_file.sv $(FORMAL)/register_file_stale.sv | grep -c '^>')" -eq 3
	! sby -f -d $(FORMAL)/busy_stale tests/formal/register_busy.sby stale > $(FORMAL)/busy_stale.log
	grep -q "^FAIL" $(FORMAL)/busy_stale/status
	@echo "formal-busy-catches: the start to a busy unit was caught"

# Formal checks

FORMAL = build/formal

.PHONY: formal-busy formal-busy-catches

# Prove that no start reaches a busy unit, to any depth
formal-busy:
	mkdir -p $(FORMAL)
	sby -f -d $(FORMAL)/busy_prove tests/formal/register_busy.sby prove > $(FORMAL)/busy_prove.log
	grep -qx "PASS.*" $(FORMAL)/busy_prove/status
	@echo "formal-busy: PASS, proved to any depth"

# The proof must fail once DECODE reads no busy match, once the
# registered done pulse is not masked by the bank select, and once the
# answer takes the bank's value a cycle early. The PDR engine does not
# find the same trace on every run: with the unmasked done pulse it ends
# on a_tap_answer (the wait ends on another bank's pulse) or on
# a_tap_data (that early end returns a value the bank did not give), both
# seen in runs of this target, so either of the two answer assertions,
# and no other, counts as the catch.
formal-busy-catches:
	mkdir -p $(FORMAL)
	sed -e "s/!unit_wait/1'b1/" -e "s/if (unit_wait)/if (1'b0)/" rtl/top/register_file.sv > $(FORMAL)/register_file_stale.sv
	test "$$(diff rtl/top/register_file.sv $(FORMAL)/register_file_stale.sv | grep -c '^>')" -eq 3
	! sby -f -d $(FORMAL)/busy_stale tests/formal/register_busy.sby stale > $(FORMAL)/busy_stale.log
	grep -q "^FAIL" $(FORMAL)/busy_stale/status
	@echo "formal-busy-catches: the start to a busy unit was caught"
	sed -e "s/bank_done <= |(tap_done & bank_select);/bank_done <= |tap_done;/" rtl/top/register_file.sv > $(FORMAL)/register_file_stale.sv
	test "$$(diff rtl/top/register_file.sv $(FORMAL)/register_file_stale.sv | grep -c '^>')" -eq 1
	! sby -f -d $(FORMAL)/busy_unmasked tests/formal/register_busy.sby stale > $(FORMAL)/busy_unmasked.log
	grep -q "^FAIL" $(FORMAL)/busy_unmasked/status
	grep -Eq "failed assertion register_busy\.a_tap_(answer|data) " $(FORMAL)/busy_unmasked.log
	! grep "failed assertion" $(FORMAL)/busy_unmasked.log | grep -Evq "register_busy\.a_tap_(answer|data) "
	@echo "formal-busy-catches: the done pulse of another bank was caught"
	sed -e "s/answer_data <= is_write ? 16'd0 : bank_value;/answer_data <= is_write ? 16'd0 : tap_value;/" rtl/top/register_file.sv > $(FORMAL)/register_file_stale.sv
	test "$$(diff rtl/top/register_file.sv $(FORMAL)/register_file_stale.sv | grep -c '^>')" -eq 1
	! sby -f -d $(FORMAL)/busy_early tests/formal/register_busy.sby stale > $(FORMAL)/busy_early.log
	grep -q "^FAIL" $(FORMAL)/busy_early/status
	grep -q "failed assertion register_busy.a_tap_data" $(FORMAL)/busy_early.log
	@echo "formal-busy-catches: the answer taken a cycle early was caught"

# Release 1.7's metal fix and route, retried while the router finds a spare's output pin
# shut in by the held wiring: that spare is given up and the fix made again without it.
# Folder, fix command, route command, timing macro; at most six tries.
define m2_fix_route
rm -f $(1)/m2_avoid.txt && touch $(1)/m2_avoid.txt
for attempt in 1 2 3 4 5 6; do \
  $(2) || exit 1; \
  if $(call $(4),$(3),m2_route); then break; fi; \
  shut=$$(sed -n 's/.*DRT-0073\] No access point for \([A-Za-z0-9_]*\)\/.*/\1/p' $(1)/m2_route.log); \
  if [ -z "$$shut" ] || [ $$attempt -eq 6 ]; then exit 1; fi; \
  echo "m2: $$shut is shut in, fixing again without it"; echo "$$shut" >> $(1)/m2_avoid.txt; \
done
$(call m2_compare,$(1)) > /dev/null || { cat $(1)/m2_layers.rpt; rm -f $@; false; }
! grep -m5 'VIOLATED' $(1)/m2_paths.rpt || { echo "m2: the route leaves timing or electrical violations"; rm -f $@; false; }
@cat $(1)/m2_summary.rpt
endef

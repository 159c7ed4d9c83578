#!/usr/bin/env bash
# ============================================================================
# require.sh : fail when a tool of the flow is missing
# ============================================================================
status=0
for tool in gatesyn laypnr eqcheck poppy openroad signoff; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status

#!/bin/sh
# the commit of the checkout, marked + when the design or flow has changes not yet committed
cd "$(dirname "$0")/.."
commit=$(git rev-parse --short HEAD) || exit 1
if ! git diff --quiet HEAD -- rtl constraints flow tools Makefile; then
    commit="$commit+"
fi
echo "$commit"

# Upper issue of a split group also marked as a lower issue
175s/issue_lower <= ~lower_done;/issue_lower <= 1'b1;/
